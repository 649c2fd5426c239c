// ---------------------------------------------------------------------------
// ehn_scan_port.sv    Scan output gates held low outside test mode
// ---------------------------------------------------------------------------

// Input A of each gate is reconnected to its chain's last flop when the
// chains are stitched, so scan_in only holds the pin until then.
module ehn_scan_port (
  input  logic [11:0] scan_in,
  input  logic        test_mode,
  output logic [11:0] scan_out
);

  AND2x2_ASAP7_75t_R u_scan_out_0 (
    .A (scan_in[0]),
    .B (test_mode),
    .Y (scan_out[0])
  );

  AND2x2_ASAP7_75t_R u_scan_out_1 (
    .A (scan_in[1]),
    .B (test_mode),
    .Y (scan_out[1])
  );

  AND2x2_ASAP7_75t_R u_scan_out_2 (
    .A (scan_in[2]),
    .B (test_mode),
    .Y (scan_out[2])
  );

  AND2x2_ASAP7_75t_R u_scan_out_3 (
    .A (scan_in[3]),
    .B (test_mode),
    .Y (scan_out[3])
  );

  AND2x2_ASAP7_75t_R u_scan_out_4 (
    .A (scan_in[4]),
    .B (test_mode),
    .Y (scan_out[4])
  );

  AND2x2_ASAP7_75t_R u_scan_out_5 (
    .A (scan_in[5]),
    .B (test_mode),
    .Y (scan_out[5])
  );

  AND2x2_ASAP7_75t_R u_scan_out_6 (
    .A (scan_in[6]),
    .B (test_mode),
    .Y (scan_out[6])
  );

  AND2x2_ASAP7_75t_R u_scan_out_7 (
    .A (scan_in[7]),
    .B (test_mode),
    .Y (scan_out[7])
  );

  AND2x2_ASAP7_75t_R u_scan_out_8 (
    .A (scan_in[8]),
    .B (test_mode),
    .Y (scan_out[8])
  );

  AND2x2_ASAP7_75t_R u_scan_out_9 (
    .A (scan_in[9]),
    .B (test_mode),
    .Y (scan_out[9])
  );

  AND2x2_ASAP7_75t_R u_scan_out_10 (
    .A (scan_in[10]),
    .B (test_mode),
    .Y (scan_out[10])
  );

  AND2x2_ASAP7_75t_R u_scan_out_11 (
    .A (scan_in[11]),
    .B (test_mode),
    .Y (scan_out[11])
  );

endmodule
