// ---------------------------------------------------------------------------
// ehn_order_checker.sv    Header removal, ordering and the word map
// ---------------------------------------------------------------------------

module ehn_order_checker
  import ehn_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             entry_valid,
  input  logic             entry_protocol,
  input  logic [3:0]       entry_reason,
  input  logic [3:0]       entry_count,
  input  logic [7:0][1:0]  entry_type,
  input  logic [7:0][5:0]  entry_start,
  input  logic [7:0][5:0]  entry_len,
  input  logic [7:0]       entry_more,
  input  logic [7:0]       entry_padding,
  input  logic [7:0]       entry_upper,
  input  logic [7:0]       entry_fixed_nh,
  input  logic [15:0]      entry_plen,
  input  logic [11:0]      entry_policy,

  input  logic             ingress_busy,
  input  logic             table_busy,

  output logic             map_valid,
  output map_t             map,

  output logic             cnt_inc_packets,
  output logic             cnt_inc_modified,
  output logic             cnt_inc_passed,
  output logic [3:0]       cnt_inc_removed,

  output logic             parse_busy
);

  localparam logic [2:0] SLOT_HBH       = 3'd1;
  localparam logic [2:0] SLOT_DST_FIRST = 3'd2;
  localparam logic [2:0] SLOT_RT        = 3'd3;
  localparam logic [2:0] SLOT_FRAG      = 3'd4;
  localparam logic [2:0] SLOT_DST_FINAL = 3'd5;

  function automatic logic [7:0] nh_value(input logic [1:0] code);
    logic [7:0] value;
    case (code)
      HT_DST:  value = NH_DST;
      HT_RT:   value = NH_RT;
      HT_FRAG: value = NH_FRAG;
      default: value = NH_HBH;
    endcase
    return value;
  endfunction

  // -------------------------------------------------------------------------
  // Stage 1: pass reasons, removal and slots
  // -------------------------------------------------------------------------

  logic [7:0]      present;
  logic [7:0]      policy_pass_bit;
  logic [7:0]      policy_padding_bit;
  logic [7:0]      policy_repeat_bit;
  logic [7:0]      first_fragment;
  logic            split;
  logic [7:0]      normalized;
  logic            frag_order;
  logic [7:0]      routing_later;
  logic [7:0][2:0] slot;
  logic [7:0]      candidate;
  logic [7:0]      repeat_removed;
  logic [7:0]      kept;
  logic [7:0]      removed;
  logic [3:0]      decision;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [2:0] bits;
      present[k]            = 4'(k) < entry_count;
      bits                  = entry_policy[3*entry_type[k]+:3];
      policy_padding_bit[k] = bits[POL_REMOVE_PADDING] && (entry_type[k] == HT_HBH || entry_type[k] == HT_DST);
      policy_repeat_bit[k]  = bits[POL_REMOVE_REPEAT];
      policy_pass_bit[k]    = bits[POL_PASS] && present[k];
    end
  end

  // First fragment split
  always_comb begin
    logic seen;
    split      = 1'b0;
    seen       = 1'b0;
    frag_order = 1'b0;
    for (int k = 0; k < 8; k++) begin
      first_fragment[k] = present[k] && entry_type[k] == HT_FRAG && !seen;
      if (present[k] && entry_type[k] == HT_FRAG) begin
        split = split || entry_more[k];
      end
      if (present[k] && seen && (entry_type[k] == HT_HBH || entry_type[k] == HT_RT)) begin
        frag_order = 1'b1;
      end
      seen = seen || first_fragment[k];
    end
    frag_order = frag_order && split;
  end

  always_comb begin
    logic before_split;
    before_split = 1'b1;
    for (int k = 0; k < 8; k++) begin
      if (split && first_fragment[k]) begin
        before_split = 1'b0;
      end
      normalized[k] = present[k] && before_split;
    end
  end

  // Slots and repeats
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      routing_later[k] = 1'b0;
      for (int j = k + 1; j < 8; j++) begin
        routing_later[k] = routing_later[k] || (present[j] && entry_type[j] == HT_RT);
      end
      case (entry_type[k])
        HT_HBH:  slot[k] = SLOT_HBH;
        HT_DST:  slot[k] = routing_later[k] ? SLOT_DST_FIRST : SLOT_DST_FINAL;
        HT_RT:   slot[k] = SLOT_RT;
        default: slot[k] = SLOT_FRAG;
      endcase
      candidate[k] = normalized[k] && !(entry_padding[k] && policy_padding_bit[k]);
    end
    for (int k = 0; k < 8; k++) begin
      logic taken;
      taken = 1'b0;
      for (int j = 0; j < k; j++) begin
        taken = taken || (candidate[j] && slot[j] == slot[k]);
      end
      repeat_removed[k] = candidate[k] && taken && policy_repeat_bit[k];
    end
    kept    = candidate & ~repeat_removed;
    removed = normalized & ~kept;
  end

  always_comb begin
    if (entry_protocol) begin
      decision = RSN_PROTOCOL;
    end else if (entry_reason != RSN_NONE) begin
      decision = entry_reason;
    end else if (|policy_pass_bit) begin
      decision = RSN_POLICY;
    end else if (frag_order) begin
      decision = RSN_FRAG_ORDER;
    end else if (entry_plen == 16'd0) begin
      // A jumbogram passes whole, because its Jumbo Payload option would
      // still count the bytes of any removed header.
      decision = RSN_JUMBO;
    end else begin
      decision = RSN_NONE;
    end
  end

  // Stage 1 registers
  logic            stage_valid;
  logic            stage_protocol;
  logic [3:0]      stage_reason;
  logic [7:0]      stage_kept;
  logic [7:0]      stage_removed;
  logic [7:0][2:0] stage_slot;
  logic [7:0][1:0] stage_type;
  logic [7:0][5:0] stage_start;
  logic [7:0][5:0] stage_len;
  logic            stage_split;
  logic [7:0]      stage_upper;
  logic [7:0]      stage_fixed_nh;
  logic [15:0]     stage_plen;
  logic            stage_gclk;

  ehn_clock_gate u_cg_stage (.clk(clk), .enable(entry_valid), .scan_en(scan_en), .gclk(stage_gclk));

  always_ff @(posedge stage_gclk) begin
    stage_protocol <= entry_protocol;
    stage_reason   <= decision;
    stage_kept     <= kept;
    stage_removed  <= removed;
    stage_slot     <= slot;
    stage_type     <= entry_type;
    stage_start    <= entry_start;
    stage_len      <= entry_len;
    stage_split    <= split;
    stage_upper    <= entry_upper;
    stage_fixed_nh <= entry_fixed_nh;
    stage_plen     <= entry_plen;
  end

  // -------------------------------------------------------------------------
  // Stage 2: stable sort and runs
  // -------------------------------------------------------------------------

  logic [7:0][2:0] rank;
  logic [3:0]      kept_count;
  logic [3:0]      removed_count;
  logic            order_changed;
  logic [5:0]      removed_words;
  logic [5:0]      kept_words;
  logic [7:0][5:0] run_start;
  logic [7:0][5:0] run_len;
  logic [7:0][7:0] run_type;
  logic [7:0][7:0] run_nh;
  logic [7:0]      run_valid;
  logic [7:0]      follow_nh;
  logic [7:0]      fixed_nh;
  logic            modified;

  always_comb begin
    kept_count    = '0;
    removed_count = '0;
    removed_words = '0;
    kept_words    = '0;
    order_changed = 1'b0;
    for (int k = 0; k < 8; k++) begin
      kept_count    = kept_count + 4'(stage_kept[k]);
      removed_count = removed_count + 4'(stage_removed[k]);
      removed_words = removed_words + (stage_removed[k] ? stage_len[k] : 6'd0);
      kept_words    = kept_words + (stage_kept[k] ? stage_len[k] : 6'd0);
    end
    for (int k = 0; k < 8; k++) begin
      rank[k] = '0;
      for (int j = 0; j < 8; j++) begin
        if (stage_kept[j] && (stage_slot[j] < stage_slot[k] || (stage_slot[j] == stage_slot[k] && j < k))) begin
          rank[k] = rank[k] + 3'd1;
        end
        if (j < k && stage_kept[j] && stage_kept[k] && stage_slot[j] > stage_slot[k]) begin
          order_changed = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      run_start[r] = '0;
      run_len[r]   = '0;
      run_type[r]  = '0;
      run_valid[r] = 4'(r) < kept_count;
      for (int k = 0; k < 8; k++) begin
        if (stage_kept[k] && rank[k] == 3'(r)) begin
          run_start[r] = stage_start[k];
          run_len[r]   = stage_len[k];
          run_type[r]  = nh_value(stage_type[k]);
        end
      end
    end
    follow_nh = stage_split ? NH_FRAG : stage_upper;
    for (int r = 0; r < 8; r++) begin
      if (r < 7 && 4'(r + 1) < kept_count) begin
        run_nh[r] = run_type[(r+1)%8];
      end else begin
        run_nh[r] = follow_nh;
      end
    end
    fixed_nh = (kept_count != 4'd0) ? run_type[0] : follow_nh;
    modified = stage_reason == RSN_NONE && (stage_removed != '0 || order_changed);
  end

  // -------------------------------------------------------------------------
  // Map register
  // -------------------------------------------------------------------------

  map_t map_next;
  logic map_gclk;

  always_comb begin
    map_next           = '0;
    map_next.reason    = stage_reason;
    map_next.proto_err = stage_protocol;
    map_next.fixed_nh  = stage_fixed_nh;
    map_next.plen      = stage_plen;
    if (modified) begin
      map_next.modified      = 1'b1;
      map_next.removed_words = removed_words;
      map_next.kept_words    = kept_words;
      map_next.run_count     = kept_count;
      map_next.run_start     = run_start;
      map_next.run_len       = run_len;
      map_next.run_nh_write  = run_valid;
      map_next.run_nh        = run_nh;
      map_next.fixed_nh      = fixed_nh;
      map_next.plen_write    = 1'b1;
      map_next.plen          = stage_plen - {7'd0, removed_words, 3'd0};
    end else begin
      map_next.pass = 1'b1;
    end
  end

  ehn_clock_gate u_cg_map (.clk(clk), .enable(stage_valid), .scan_en(scan_en), .gclk(map_gclk));

  always_ff @(posedge map_gclk) begin
    map <= map_next;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage_valid      <= 1'b0;
      map_valid        <= 1'b0;
      cnt_inc_packets  <= 1'b0;
      cnt_inc_modified <= 1'b0;
      cnt_inc_passed   <= 1'b0;
      cnt_inc_removed  <= '0;
    end else begin
      stage_valid      <= entry_valid;
      map_valid        <= stage_valid;
      cnt_inc_packets  <= stage_valid;
      cnt_inc_modified <= stage_valid && modified;
      cnt_inc_passed   <= stage_valid && stage_reason != RSN_NONE;
      cnt_inc_removed  <= (stage_valid && modified) ? removed_count : 4'd0;
    end
  end

  assign parse_busy = ingress_busy || table_busy || stage_valid || map_valid;

endmodule
