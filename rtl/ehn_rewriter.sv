// ---------------------------------------------------------------------------
// ehn_rewriter.sv    Header field rewrite and egress output register
// ---------------------------------------------------------------------------

module ehn_rewriter (
  input  logic              clk,
  input  logic              core_rst_n,

  input  logic [7:0][63:0]  gather_data,
  input  logic [63:0]       keep_rdata,
  input  logic [63:0]       user_rdata,

  input  logic              beat_valid,
  input  logic              beat_last,
  input  logic [5:0]        beat_last_byte,
  input  logic              beat_proto_err,
  input  logic              beat_pass,
  input  logic [3:0]        beat_reason,
  input  logic              beat_modified,
  input  logic              beat_fixed_write,
  input  logic [7:0]        beat_fixed_nh,
  input  logic              beat_plen_write,
  input  logic [15:0]       beat_plen,
  input  logic [7:0]        beat_nh_write,
  input  logic [7:0][7:0]   beat_nh,
  input  logic              window_busy,

  output logic [511:0]      m_axis_tdata,
  output logic [63:0]       m_axis_tkeep,
  output logic [63:0]       m_axis_tuser,
  output logic              m_axis_tlast,
  output logic              m_axis_tvalid,
  output logic              egress_busy
);

  // ---------------------------------------------------------------------------
  // Beat control, aligned with the gather register
  // ---------------------------------------------------------------------------

  logic             stage_valid;
  logic             stage_last;
  logic [63:0]      stage_byte_keep;
  logic             stage_proto_err;
  logic             stage_pass;
  logic [3:0]       stage_reason;
  logic             stage_modified;
  logic             stage_fixed_write;
  logic [7:0]       stage_fixed_nh;
  logic             stage_plen_write;
  logic [15:0]      stage_plen;
  logic [7:0]       stage_nh_write;
  logic [7:0][7:0]  stage_nh;

  // Kept bytes of the beat, decoded a cycle ahead of the output register
  logic [63:0]      byte_keep_next;

  always_comb begin
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      byte_keep_next[byte_index] = beat_valid && (!beat_last || 6'(byte_index) <= beat_last_byte);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_last        <= beat_last;
    stage_byte_keep   <= byte_keep_next;
    stage_proto_err   <= beat_proto_err;
    stage_pass        <= beat_pass;
    stage_reason      <= beat_reason;
    stage_modified    <= beat_modified;
    stage_fixed_write <= beat_fixed_write;
    stage_fixed_nh    <= beat_fixed_nh;
    stage_plen_write  <= beat_plen_write;
    stage_plen        <= beat_plen;
    stage_nh_write    <= beat_nh_write;
    stage_nh          <= beat_nh;
  end

  // ---------------------------------------------------------------------------
  // Field rewrite
  // ---------------------------------------------------------------------------

  // Payload length is bytes 4 and 5 and next header byte 6 of the fixed
  // header. Byte 0 of a run's first word is its next-header field.
  logic [7:0][63:0] edited;

  always_comb begin
    edited = gather_data;
    if (stage_plen_write) begin
      edited[0][39:32] = stage_plen[15:8];
      edited[0][47:40] = stage_plen[7:0];
    end
    if (stage_fixed_write) begin
      edited[0][55:48] = stage_fixed_nh;
    end
    for (int word = 0; word < 8; word++) begin
      if (stage_nh_write[word]) begin
        edited[word][7:0] = stage_nh[word];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  // Bytes past the packet end and every byte of an idle cycle leave as zero.
  // The reset term keeps the outputs zero from the first edge of a reset.
  logic         emit;
  logic [63:0]  byte_keep;
  logic [511:0] data_next;
  logic [63:0]  keep_next;
  logic [63:0]  user_next;

  assign emit = stage_valid & core_rst_n;

  always_comb begin
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      byte_keep[byte_index] = emit && stage_byte_keep[byte_index];
      data_next[8*byte_index +: 8] = edited[byte_index / 8][8*(byte_index % 8) +: 8] & {8{byte_keep[byte_index]}};
    end
  end

  assign keep_next = stage_pass ? (keep_rdata & {64{emit}}) : byte_keep;
  assign user_next = emit ? {2'b00, stage_last & stage_proto_err, stage_modified, stage_reason, user_rdata[55:0]}
                          : '0;

  always_ff @(posedge clk) begin
    m_axis_tdata <= data_next;
    m_axis_tkeep <= keep_next;
    m_axis_tuser <= user_next;
    m_axis_tlast <= emit & stage_last;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= stage_valid;
    end
  end

  assign egress_busy = window_busy | stage_valid | m_axis_tvalid;

endmodule
