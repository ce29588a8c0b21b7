`timescale 1ns/1ps

package dof_checks_pkg;

  function automatic int signed_coc(input logic [7:0] coc);
    return int'($signed(coc));
  endfunction

  function automatic int magnitude(input logic [7:0] coc);
    int value;
    value = signed_coc(coc);
    return value < 0 ? -value : value;
  endfunction

  // reach rule: weight at distance k only if abs(c) >= 4k - 3
  function automatic bit reaches(input logic [7:0] coc, input int distance);
    return distance == 0 || magnitude(coc) >= 4 * distance - 3;
  endfunction

  // coverage and occlusion in sixteenths
  function automatic int coverage(input logic [7:0] coc, input int distance);
    int value;
    if (distance == 0)
      return 16;
    value = 16 + 4 * (magnitude(coc) - 4 * distance);
    return value < 0 ? 0 : (value > 16 ? 16 : value);
  endfunction

  function automatic int occlusion(input logic [7:0] tap_coc, input logic [7:0] center_coc, input logic [3:0] ramp);
    int value;
    if (signed_coc(tap_coc) >= signed_coc(center_coc))
      return 16;
    value = 16 - (((signed_coc(center_coc) - signed_coc(tap_coc)) * int'(ramp)) >>> 2);
    return value < 0 ? 0 : value;
  endfunction

  function automatic int tap_weight(input bit is_center, input bit off, input int distance, input logic [7:0] coc,
                                    input logic [7:0] center_coc, input logic [3:0] ramp);
    if (is_center)
      return 256;
    if (off)
      return 0;
    return coverage(coc, distance) * occlusion(coc, center_coc, ramp);
  endfunction

  // one-hot ring entries
  function automatic logic [31:0] ring_bit(input int entries, input int index);
    return 32'(1) << (((index % entries) + entries) % entries);
  endfunction

  function automatic int ring_index(input logic [31:0] onehot);
    for (int i = 0; i < 32; i++)
      if (onehot[i])
        return i;
    return -1;
  endfunction

endpackage

// reset tree
module dof_reset_checks #(
  parameter int LEAVES = 4
) (
  input logic              clk,
  input logic              core_rst_n,
  input logic [LEAVES-1:0] rst_n
);

  logic [2:0] history;
  int         edges = 0;

  always @(posedge clk) begin
    if (edges >= 3) begin
      reset_depth: assert (rst_n == {LEAVES{history[2]}})
        else $error("reset leaves %b, core_rst_n three edges ago %b", rst_n, history[2]);
    end
    history <= {history[1:0], core_rst_n};
    if (edges < 3)
      edges <= edges + 1;
  end

endmodule

// input slice
module dof_input_slice_checks (
  input logic clk,
  input logic rst_n,
  input logic s_tready,
  input logic m_tvalid,
  input logic m_tready,
  input logic skid_valid,
  input logic main_enable,
  input logic skid_enable
);

  bit   armed = 1'b0;
  logic last_rst_n;
  logic last_m_tvalid;
  logic last_m_tready;
  logic last_skid_valid;
  logic last_main_enable;
  logic last_skid_enable;

  always @(posedge clk) begin
    if (armed && !rst_n) begin
      input_ready_in_reset: assert (!s_tready)
        else $error("s_tready high on an edge that resets the input slice");
    end
    if (armed && !last_rst_n) begin
      input_slice_reset: assert (!s_tready && !m_tvalid && !skid_valid)
        else $error("input slice not empty after reset");
    end
    if (armed && last_rst_n) begin
      input_main_gate: assert (last_main_enable == (m_tvalid && (!last_m_tvalid || last_m_tready)))
        else $error("main entry gate %b, beat entering %b", last_main_enable, m_tvalid);
      input_skid_gate: assert (last_skid_enable == (skid_valid && !last_skid_valid))
        else $error("skid entry gate %b, skid filled %b", last_skid_enable, skid_valid && !last_skid_valid);
    end
    if (!rst_n)
      armed <= 1'b1;
    last_rst_n <= rst_n;
    last_m_tvalid <= m_tvalid;
    last_m_tready <= m_tready;
    last_skid_valid <= skid_valid;
    last_main_enable <= main_enable;
    last_skid_enable <= skid_enable;
  end

endmodule

// decoder
module dof_decode_checks #(
  parameter int TAPS = 15
) (
  input logic        clk,
  input logic        rst_n,
  input logic        advance,
  input logic        in_valid,
  input logic        in_ready,
  input logic [39:0] in_data,
  input logic [2:0]  in_user,
  input logic        in_last,
  input logic        out_valid,
  input logic        out_mask,
  input logic        packet_start,
  input logic        frame_open,
  input logic [33:0] shadow,
  input logic [33:0] active,
  input logic        shadow_enable,
  input logic        active_enable,
  input logic        count_enable,
  input logic        period_enable,
  input logic        tag_enable,
  input logic        pixel_enable
);

  localparam int RADIUS = (TAPS - 1) / 2;

  // {width - 1, ramp, radius, gain, focus} as in a configuration beat
  localparam logic [33:0] RESET_CONFIG = {8'd255, 4'd0, 4'(RADIUS), 8'd0, 10'd0};

  bit          armed = 1'b0;
  bit          first_beat = 1'b1;
  logic        take;
  logic        head;
  logic        config_taken;
  logic        frame_taken;
  logic        row_taken;
  logic        last_rst_n;
  logic        last_advance;
  logic        last_tag_enable;
  logic        last_pixel_enable;
  logic        last_config_taken;
  logic        last_frame_taken;
  logic [33:0] written;
  logic [33:0] copied;

  assign take         = in_valid && in_ready;
  assign head         = take && first_beat;
  assign config_taken = head && in_user[2:1] == 2'd1;
  assign frame_taken  = head && in_user[2:1] == 2'd0 && in_user[0];
  assign row_taken    = head && in_user[2:1] == 2'd0 && (in_user[0] || frame_open);

  always @(posedge clk) begin
    if (armed && !last_rst_n) begin
      decode_reset: assert (shadow == RESET_CONFIG && active == RESET_CONFIG && !frame_open && packet_start && !out_valid)
        else $error("decoder after reset: shadow %h active %h frame_open %b packet_start %b", shadow, active,
                    frame_open, packet_start);
    end
    if (armed) begin
      decode_packet_start: assert (packet_start == first_beat)
        else $error("packet start %b, expected %b", packet_start, first_beat);
      decode_shadow_gate: assert (shadow_enable == (!rst_n || config_taken))
        else $error("shadow gate %b, configuration beat taken %b", shadow_enable, config_taken);
      decode_active_gate: assert (active_enable == (!rst_n || frame_taken))
        else $error("active gate %b, start-of-frame row taken %b", active_enable, frame_taken);
      decode_period_gate: assert (period_enable == (!rst_n || row_taken))
        else $error("period gate %b, row of the open frame taken %b", period_enable, row_taken);
      decode_count_gate: assert (count_enable == (!rst_n || (advance && (frame_open || frame_taken))))
        else $error("period count gate %b, advance %b frame open %b", count_enable, advance, frame_open);
    end
    if (armed && last_rst_n) begin
      decode_beat_gates: assert (last_tag_enable == (last_advance && out_valid)
                                 && last_pixel_enable == (last_advance && out_valid && !out_mask))
        else $error("beat gates tag %b pixel %b, beat valid %b mask %b", last_tag_enable, last_pixel_enable,
                    out_valid, out_mask);
      if (last_config_taken) begin
        decode_shadow_write: assert (shadow == written)
          else $error("shadow set %h, configuration beat %h", shadow, written);
      end
      if (last_frame_taken) begin
        decode_active_copy: assert (active == copied)
          else $error("active set %h, shadow set %h", active, copied);
      end
    end

    if (!rst_n) begin
      armed <= 1'b1;
      first_beat <= 1'b1;
    end else if (take) begin
      first_beat <= in_last;
    end
    last_rst_n <= rst_n;
    last_advance <= advance;
    last_tag_enable <= tag_enable;
    last_pixel_enable <= pixel_enable;
    last_config_taken <= config_taken;
    last_frame_taken <= frame_taken;
    written <= in_data[33:0];
    copied <= shadow;
  end

endmodule

// CoC unit
module dof_coc_checks #(
  parameter int TAPS = 15
) (
  input logic       clk,
  input logic       rst_n,
  input logic       advance,
  input logic       in_valid,
  input logic       in_sof,
  input logic       in_mask,
  input logic       product_valid,
  input logic       out_valid,
  input logic [5:0] limit,
  input logic [3:0] ramp,
  input logic       config_enable,
  input logic       tag1_enable,
  input logic       data1_enable,
  input logic       tag2_enable
);

  localparam int RADIUS = (TAPS - 1) / 2;

  bit   armed = 1'b0;
  logic [1:2] beat;
  logic last_rst_n;

  always @(posedge clk) begin
    if (armed && !last_rst_n) begin
      coc_reset: assert (limit == 6'(4 * RADIUS) && ramp == 4'd0 && beat == '0)
        else $error("CoC unit after reset: limit %0d ramp %0d", limit, ramp);
    end
    if (armed) begin
      coc_valid_bits: assert (product_valid == beat[1] && out_valid == beat[2])
        else $error("CoC valid bits %b %b, expected %b", product_valid, out_valid, beat);
      coc_config_gate: assert (config_enable == (!rst_n || (advance && in_valid && in_sof)))
        else $error("CoC copy gate %b", config_enable);
      coc_tag_gates: assert (tag1_enable == (advance && in_valid) && tag2_enable == (advance && beat[1]))
        else $error("CoC tag gates %b %b", tag1_enable, tag2_enable);
      coc_data_gate: assert ((!data1_enable || (advance && in_valid)) && (!(advance && in_valid && !in_mask) || data1_enable))
        else $error("CoC data gate %b for valid %b mask %b", data1_enable, in_valid, in_mask);
    end

    if (!rst_n) begin
      armed <= 1'b1;
      beat <= '0;
    end else if (advance) begin
      beat <= {in_valid, beat[1]};
    end
    last_rst_n <= rst_n;
  end

endmodule

// window
module dof_hwindow_checks #(
  parameter int TAPS = 15
) (
  input logic                          clk,
  input logic                          rst_n,
  input logic                          scan_en,
  input logic                          advance,
  input logic                          in_valid,
  input logic                          in_sof,
  input logic                          in_eol,
  input logic [7:0]                    in_coc,
  input logic [29:0]                   in_rgb,
  input logic                          shift,
  input logic [TAPS-2:0]               entry_valid,
  input logic [TAPS-1:(TAPS+1)/2]      entry_live,
  input logic                          pass_valid,
  input logic [TAPS-1:0]               tap_off,
  input logic [8*TAPS-1:0]             tap_coc,
  input logic [30*TAPS-1:0]            tap_rgb,
  input logic [3:0]                    ramp,
  input logic [TAPS-1:0]               entry_enable,
  input logic                          older_enable,
  input logic                          ramp_enable
);

  import dof_checks_pkg::*;

  localparam int RADIUS = (TAPS - 1) / 2;

  bit                     armed = 1'b0;
  logic                   last_rst_n;
  logic [TAPS-1:0]        beat;
  logic [TAPS-1:0]        row_end;
  logic [TAPS-1:0]        frame_start;
  logic [TAPS-1:RADIUS+1] live;
  logic [7:0]             coc [TAPS];
  logic [29:0]            rgb [TAPS];
  int                     flush_left;
  logic                   center_due;

  // A shift loads every entry, its row end and tag and the live bits, so the copies of those hold again only
  // from the next reset. The valid bits and the flush count are not gated.
  bit                     known = 1'b0;

  // shifts and the entries that take a word
  logic                   beat_in;
  logic                   window_shift;
  logic [TAPS-1:0]        takes;
  logic [TAPS-1:0]        off;

  assign beat_in      = advance && in_valid;
  assign window_shift = beat_in || (advance && flush_left > 0);

  always_comb begin
    takes[0] = beat_in;
    for (int i = 1; i < TAPS; i++) begin
      if (i <= RADIUS)
        takes[i] = window_shift && beat[i-1];
      else
        takes[i] = window_shift && (i == RADIUS + 1 ? beat[RADIUS] : live[i-1]) && reaches(coc[i-1], i - RADIUS);
    end
  end

  // tap masks of the window as it stands
  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      off[i] = !beat[i] || (i > RADIUS && !live[i]);
      for (int j = i + 1; j <= RADIUS; j++)
        off[i] = off[i] || row_end[j];
      for (int j = RADIUS + 1; j <= i; j++)
        off[i] = off[i] || row_end[j];
    end
  end

  always @(posedge clk) begin
    if (armed && !last_rst_n) begin
      window_reset: assert (ramp == 4'd0 && entry_live == '0 && entry_valid == '0 && !pass_valid)
        else $error("window after reset: ramp %0d live %b valid %b", ramp, entry_live, entry_valid);
    end
    if (armed) begin
      window_shift_rule: assert (shift == window_shift)
        else $error("window shift %b, expected %b", shift, window_shift);
      window_valid_bits: assert (entry_valid == beat[TAPS-2:0] && (!known || entry_live == live)
                                 && pass_valid == center_due)
        else $error("window valid %b live %b pass %b", entry_valid, entry_live, pass_valid);
      if (known) begin
        window_entry_gates: assert (entry_enable == takes)
          else $error("window entry gates %b, expected %b", entry_enable, takes);
      end
      window_older_gate: assert (older_enable == (!rst_n || window_shift))
        else $error("older entries' gate %b, shift %b", older_enable, window_shift);
      if (known) begin
        window_ramp_gate: assert (ramp_enable == (!rst_n || (window_shift && beat[RADIUS-1] && frame_start[RADIUS-1])))
          else $error("ramp copy gate %b", ramp_enable);
      end
      if (known && pass_valid) begin
        window_tap_off: assert (tap_off == off)
          else $error("tap_off %b, expected %b", tap_off, off);
        for (int i = 0; i < TAPS; i++) begin
          if (!off[i]) begin
            window_tap_word: assert (tap_coc[8*i +: 8] == coc[i] && tap_rgb[30*i +: 30] == rgb[i])
              else $error("tap %0d holds coc %0d rgb %h, expected coc %0d rgb %h", i, $signed(tap_coc[8*i +: 8]),
                          tap_rgb[30*i +: 30], $signed(coc[i]), rgb[i]);
          end
        end
      end
    end

    if (scan_en)
      known <= 1'b0;
    else if (!rst_n)
      known <= 1'b1;
    if (!rst_n) begin
      armed <= 1'b1;
      beat <= '0;
      live <= '0;
      flush_left <= 0;
      center_due <= 1'b0;
    end else if (advance) begin
      if (in_valid)
        flush_left <= in_eol ? RADIUS : 0;
      else if (flush_left > 0)
        flush_left <= flush_left - 1;
      center_due <= window_shift && beat[RADIUS-1];
      if (window_shift) begin
        beat <= {beat[TAPS-2:0], in_valid};
        row_end <= {row_end[TAPS-2:0], in_valid && in_eol};
        frame_start <= {frame_start[TAPS-2:0], in_sof};
        for (int i = RADIUS + 1; i < TAPS; i++)
          live[i] <= takes[i];
        for (int i = 0; i < TAPS; i++) begin
          if (takes[i]) begin
            coc[i] <= i == 0 ? in_coc : coc[i-1];
            rgb[i] <= i == 0 ? in_rgb : rgb[i-1];
          end
        end
      end
    end
    last_rst_n <= rst_n;
  end

endmodule

// tap weights of a pass
module dof_tap_weight_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       first_load,
  input logic       second_load,
  input logic       center,
  input logic       tap_off,
  input logic [3:0] distance,
  input logic [7:0] coc,
  input logic [7:0] center_coc,
  input logic [3:0] ramp,
  input logic       rgb_enable,
  input logic       weight_enable,
  input logic       operand_enable,
  input logic [7:0] tap_operand,
  input logic [7:0] center_operand
);

  import dof_checks_pkg::*;

  int weight_now;
  int covered_now;
  int staged = -1;
  int held = -1;

  // A shift loads every register of the tap and of the units before it, so the tap's inputs and copies mean
  // nothing until the pass is reset. The tap has no reset of its own.
  bit known = 1'b1;

  assign weight_now  = tap_weight(center, tap_off, int'(distance), coc, center_coc, ramp);
  assign covered_now = center ? 16 : (tap_off ? 0 : coverage(coc, int'(distance)));

  always @(posedge clk) begin
    if (known && first_load) begin
      tap_subtractor_isolation: assert (covered_now != 0 ? tap_operand == coc && center_operand == center_coc
                                                       : tap_operand == '0 && center_operand == '0)
        else $error("occlusion subtractor takes %h and %h for coverage %0d", tap_operand, center_operand, covered_now);
    end
    // the stage load is unknown before the first reset in a four-state run
    if (known && !$isunknown(first_load)) begin
      tap_rgb_gate: assert ((!rgb_enable || (first_load && covered_now != 0)) && (!(first_load && weight_now != 0) || rgb_enable))
        else $error("RGB gate %b for coverage %0d weight %0d", rgb_enable, covered_now, weight_now);
    end
    if (staged >= 0) begin
      tap_operand_gate: assert (operand_enable == (second_load && staged != 0))
        else $error("operand gate %b for weight %0d", operand_enable, staged);
      if (held >= 0 || staged != 0) begin
        tap_weight_gate: assert (weight_enable == (second_load && (staged != 0 || held != 0)))
          else $error("weight gate %b for weight %0d, register holding %0d", weight_enable, staged, held);
      end
    end

    if (scan_en) begin
      known <= 1'b0;
      staged <= -1;
      held <= -1;
    end else begin
      if (!rst_n)
        known <= 1'b1;
      if (known && first_load)
        staged <= weight_now;
      if (weight_enable && staged >= 0)
        held <= staged;
    end
  end

endmodule

// horizontal and vertical passes
module dof_pass_checks #(
  parameter int TAPS = 15,
  parameter logic [TAPS-1:0] GROUP_B = '0,
  parameter int TAG_W = 12
) (
  input logic              clk,
  input logic              rst_n,
  input logic              scan_en,
  input logic              advance,
  input logic              in_valid,
  input logic [TAPS-1:0]   tap_off,
  input logic [TAPS-1:0]   center,
  input logic [4*TAPS-1:0] tap_dist,
  input logic [8*TAPS-1:0] tap_coc,
  input logic [3:0]        ramp,
  input logic [TAG_W-1:0]  in_tag,
  input logic [14:1]       valid,
  input logic [7:0]        out_coc,
  input logic [TAG_W-1:0]  out_tag,
  input logic [10:0]       field_position,
  input logic [6:0]        sum_position,
  input logic [10:0]       narrow_select,
  input logic [6:0]        sum_select,
  input logic [6:0]        divisor_select,
  input logic [10:0]       weight_sum,
  input logic              use_table,
  input logic              unit_enable,
  input logic              first_enable,
  input logic              second_enable,
  input logic              third_enable,
  input logic              last_enable,
  input logic [13:3]       wide_enable,
  input logic              far_enable,
  input logic [10:0]       field_enable,
  input logic [10:0]       narrow_enable,
  input logic [6:0]        sum_enable,
  input logic [6:0]        divisor_enable
);

  import dof_checks_pkg::*;

  // stages, and ring sizes from the edges between write and read
  localparam int LATENCY = 14;
  localparam int RECIP_FIRST = 5;
  localparam int OPERAND_STAGE = 12;
  localparam int FIELD_ENTRIES = 11;
  localparam int SUM_ENTRIES = 7;
  localparam int NEAR_REACH = 3;
  localparam int TABLE_LARGEST = 448;

  bit                armed = 1'b0;
  logic              last_rst_n;
  logic [14:1]       pixel;
  logic [14:1]       bypass;
  logic [14:1]       skip;
  logic [14:1]       short;
  logic [7:0]        coc [1:14];
  logic [TAG_W-1:0]  tag [1:14];
  int                field_entry [1:14];
  int                sum_entry [1:14];
  int                field_count;
  int                sum_count;
  int                field_offset = -1;
  int                sum_offset = -1;

  // A shift loads the stage registers and turns the rings, so the copies above hold again only from the next
  // reset.
  bit                known = 1'b0;

  // centre-only and far-group decisions from the arithmetic's weights
  logic [7:0]  center_coc;
  logic        side_weight;
  logic        far_weight;
  logic        distant_weight;
  logic [13:3] wide_expected;
  logic        field_due;
  logic        sum_due;
  logic        divisor_due;

  always_comb begin
    int weight;
    center_coc = '0;
    for (int i = 0; i < TAPS; i++)
      if (center[i])
        center_coc = tap_coc[8*i +: 8];
    side_weight = 1'b0;
    far_weight = 1'b0;
    distant_weight = 1'b0;
    for (int i = 0; i < TAPS; i++) begin
      weight = tap_weight(center[i], tap_off[i], int'(tap_dist[4*i +: 4]), tap_coc[8*i +: 8], center_coc, ramp);
      if (weight != 0 && !center[i])
        side_weight = 1'b1;
      if (weight != 0 && GROUP_B[i])
        far_weight = 1'b1;
      if (weight != 0 && int'(tap_dist[4*i +: 4]) > NEAR_REACH)
        distant_weight = 1'b1;
    end
  end

  always_comb begin
    // the divider's stages 5 to 11 stay closed for a short pixel
    for (int n = 3; n <= 13; n++)
      wide_expected[n] = advance && pixel[n-1] && !bypass[n-1] && !(n >= RECIP_FIRST && n < OPERAND_STAGE && short[n-1]);
  end

  assign field_due = advance && pixel[2];
  assign sum_due   = advance && pixel[RECIP_FIRST-1] && !bypass[RECIP_FIRST-1];
  assign divisor_due = advance && pixel[RECIP_FIRST-1] && short[RECIP_FIRST-1];

  always @(posedge clk) begin
    if (armed && !last_rst_n) begin
      pass_reset: assert (valid == '0 && field_position == 11'd1 && sum_position == 7'd1)
        else $error("pass after reset: valid %b field ring at %b sum ring at %b", valid, field_position, sum_position);
    end
    if (armed) begin
      pass_valid_bits: assert (valid == pixel)
        else $error("valid bits %b, expected %b", valid, pixel);
      if (known) begin
        pass_ring_positions: assert (field_position == 11'(ring_bit(FIELD_ENTRIES, field_count))
                                     && sum_position == 7'(ring_bit(SUM_ENTRIES, sum_count)))
          else $error("ring positions %b %b, expected entries %0d %0d", field_position, sum_position, field_count,
                      sum_count);
      end
      pass_unit_gate: assert (unit_enable == (!rst_n || in_valid || pixel != '0))
        else $error("unit gate %b, input valid %b, valid bits %b", unit_enable, in_valid, pixel);
      pass_stage_gates: assert (first_enable == (advance && in_valid) && second_enable == (advance && pixel[1])
                                && third_enable == (advance && pixel[2]) && last_enable == (advance && pixel[LATENCY-1]))
        else $error("stage gates 1 %b 2 %b 3 %b 14 %b", first_enable, second_enable, third_enable, last_enable);
      if (known) begin
        pass_wide_gates: assert (wide_enable == wide_expected)
          else $error("wide gates %b, expected %b (valid %b, bypass %b)", wide_enable, wide_expected, pixel, bypass);
        pass_far_gate: assert (far_enable == (advance && pixel[2] && !bypass[2] && !skip[2]))
          else $error("far gate %b, bypass %b skip %b", far_enable, bypass[2], skip[2]);
      end

      pass_field_write: assert (field_due ? $onehot(field_enable)
                                          && (!known || field_offset < 0
                                              || field_enable == 11'(ring_bit(FIELD_ENTRIES, field_count + field_offset)))
                                          : field_enable == '0)
        else $error("field ring gates %b at position %0d", field_enable, field_count);
      if (known) begin
        pass_narrow_write: assert (narrow_enable == (field_due && bypass[2] ? field_enable : '0))
          else $error("centre RGB gates %b, bypass %b", narrow_enable, bypass[2]);
        pass_sum_write: assert (sum_due ? $onehot(sum_enable)
                                        && (sum_offset < 0 || sum_enable == 7'(ring_bit(SUM_ENTRIES, sum_count + sum_offset)))
                                        : sum_enable == '0)
          else $error("sum ring gates %b at position %0d, bypass %b", sum_enable, sum_count, bypass[RECIP_FIRST-1]);

        pass_divisor_write: assert (divisor_enable == (divisor_due ? sum_enable : '0))
          else $error("divisor gates %b, sum ring gates %b, short %b", divisor_enable, sum_enable, short[RECIP_FIRST-1]);
        pass_divisor_select: assert (divisor_select == (pixel[OPERAND_STAGE-1] && short[OPERAND_STAGE-1]
                                                        ? 7'(ring_bit(SUM_ENTRIES, sum_entry[OPERAND_STAGE-1])) : '0))
          else $error("divisor select %b", divisor_select);
        if (pixel[OPERAND_STAGE-1] && !bypass[OPERAND_STAGE-1]) begin
          pass_table_source: assert (use_table == short[OPERAND_STAGE-1])
            else $error("reciprocal from the table %b, short %b", use_table, short[OPERAND_STAGE-1]);
        end
        if (pixel[RECIP_FIRST-1] && short[RECIP_FIRST-1]) begin
          pass_table_range: assert (int'(weight_sum) <= TABLE_LARGEST)
            else $error("short pixel with Wsum / 4 of %0d", weight_sum);
        end

        pass_narrow_select: assert (narrow_select == (pixel[LATENCY-1] && bypass[LATENCY-1]
                                                      ? 11'(ring_bit(FIELD_ENTRIES, field_entry[LATENCY-1])) : '0))
          else $error("centre RGB select %b", narrow_select);
        pass_sum_select: assert (sum_select == (pixel[OPERAND_STAGE-1] && !bypass[OPERAND_STAGE-1]
                                                ? 7'(ring_bit(SUM_ENTRIES, sum_entry[OPERAND_STAGE-1])) : '0))
          else $error("sum ring select %b", sum_select);
        if (pixel[LATENCY]) begin
          pass_ring_fields: assert (out_coc == coc[LATENCY] && out_tag == tag[LATENCY])
            else $error("pass output coc %0d tag %h, expected coc %0d tag %h", $signed(out_coc), out_tag,
                        $signed(coc[LATENCY]), tag[LATENCY]);
        end
      end
    end

    // the ring offsets are learned again after a shift, once the pass has been reset
    if (scan_en) begin
      field_offset <= -1;
      sum_offset <= -1;
    end else begin
      if (known && field_due && field_offset < 0 && $onehot(field_enable))
        field_offset <= (ring_index(32'(field_enable)) - field_count + FIELD_ENTRIES) % FIELD_ENTRIES;
      if (known && sum_due && sum_offset < 0 && $onehot(sum_enable))
        sum_offset <= (ring_index(32'(sum_enable)) - sum_count + SUM_ENTRIES) % SUM_ENTRIES;
    end

    if (scan_en)
      known <= 1'b0;
    else if (!rst_n)
      known <= 1'b1;
    if (!rst_n) begin
      armed <= 1'b1;
      pixel <= '0;
      field_count <= 0;
      sum_count <= 0;
    end else if (advance) begin
      pixel <= {pixel[LATENCY-1:1], in_valid};
      bypass <= {bypass[LATENCY-1:1], !side_weight};
      skip <= {skip[LATENCY-1:1], !far_weight};
      short <= {short[LATENCY-1:1], side_weight && !distant_weight};
      coc[1] <= center_coc;
      tag[1] <= in_tag;
      for (int n = 2; n <= LATENCY; n++) begin
        coc[n] <= coc[n-1];
        tag[n] <= tag[n-1];
        field_entry[n] <= n == 3 ? ring_index(32'(field_enable)) : field_entry[n-1];
        sum_entry[n] <= n == RECIP_FIRST ? ring_index(32'(sum_enable)) : sum_entry[n-1];
      end
      // the positions stand still while the unit gate is closed, with no pixel in the pass
      if (in_valid || pixel != '0) begin
        field_count <= (field_count + 1) % FIELD_ENTRIES;
        sum_count <= (sum_count + 1) % SUM_ENTRIES;
      end
    end
    last_rst_n <= rst_n;
  end

endmodule

// line buffer
module dof_linebuf_checks #(
  parameter int TAPS = 15
) (
  input logic            clk,
  input logic            rst_n,
  input logic            scan_en,
  input logic            advance,
  input logic            in_valid,
  input logic            in_sof,
  input logic            in_eol,
  input logic [7:0]      in_col,
  input logic [7:0]      in_coc,
  input logic [3:0]      in_ramp,
  input logic            valid0,
  input logic            valid1,
  input logic            out_valid,
  input logic [TAPS-1:0] write_slot,
  input logic [TAPS-1:0] slot_valid,
  input logic [TAPS-1:0] sram_ce,
  input logic [TAPS-1:0] sram_we,
  input logic [TAPS-1:0] tap_off,
  input logic [3:0]      ramp,
  input logic            first_enable,
  input logic            second_enable,
  input logic            third_enable,
  input logic            access_enable,
  input logic [TAPS-1:0] slot_enable,
  input logic [TAPS-1:0] read_enable
);

  import dof_checks_pkg::*;

  localparam int RADIUS = (TAPS - 1) / 2;

  bit              armed = 1'b0;
  logic            last_rst_n;
  logic            last_write;
  logic [TAPS-1:0] last_write_slot;

  // l0 as taken from the horizontal pass
  logic            beat0;
  logic            sof0;
  logic            eol0;
  logic [7:0]      col0;
  logic [7:0]      coc0;
  logic [3:0]      ramp0;
  logic [3:0]      frame_ramp;

  // slot table
  logic [TAPS-1:0] filled;
  int              reach [TAPS];

  // l1 and l2
  logic            beat1;
  logic            beat2;
  logic [TAPS-1:0] read1;
  logic [TAPS-1:0] read2;
  logic [3:0]      ramp1;
  logic [3:0]      ramp2;
  logic [TAPS-1:0] held_ce;
  bit              held_known = 1'b0;

  // A shift loads every stage and slot register, so the copies above hold again only from the next reset. The
  // valid bit of l0 and the write slot are not gated.
  bit              known = 1'b0;

  int              slot;
  logic            real0;
  logic [TAPS-1:0] reads;
  logic [TAPS-1:0] ce_expected;

  // the centre is the slot of age RADIUS, and a slot is read when its row reaches it
  always_comb begin
    int age;
    slot = ring_index(32'(write_slot));
    real0 = beat0 && !sof0 && filled[(slot - RADIUS + TAPS) % TAPS];
    for (int s = 0; s < TAPS; s++) begin
      age = (slot - s + TAPS) % TAPS;
      reads[s] = s == slot || (filled[s] && reach[s] >= (age < RADIUS ? RADIUS - age : age - RADIUS));
    end
    ce_expected = (beat0 ? write_slot : '0) | (real0 ? reads : '0);
  end

  always @(posedge clk) begin
    if (armed && !last_rst_n) begin
      linebuf_reset: assert (!valid0 && !valid1 && !out_valid && slot_valid == '0)
        else $error("line buffer after reset: valid %b %b %b slots %b", valid0, valid1, out_valid, slot_valid);
    end
    if (armed && last_rst_n) begin
      linebuf_write_slot: assert ($onehot(write_slot)
                                  && (!known
                                      || write_slot == (last_write ? {last_write_slot[TAPS-2:0], last_write_slot[TAPS-1]}
                                                                   : last_write_slot)))
        else $error("write slot %b after %b", write_slot, last_write_slot);
    end
    if (armed) begin
      linebuf_valid_bits: assert (valid0 == beat0
                                  && (!known || (valid1 == beat1 && out_valid == beat2 && slot_valid == filled)))
        else $error("line buffer valid %b %b %b slots %b, expected %b %b %b %b", valid0, valid1, out_valid,
                    slot_valid, beat0, beat1, beat2, filled);
      linebuf_stage_gates: assert (first_enable == (advance && in_valid) && access_enable == advance
                                   && (!known || (second_enable == (advance && real0)
                                                  && third_enable == (advance && beat1))))
        else $error("line buffer gates %b %b %b access %b", first_enable, second_enable, third_enable, access_enable);
      linebuf_slot_gates: assert (slot_enable == (advance && beat0 ? write_slot : '0))
        else $error("slot table gates %b, write slot %b", slot_enable, write_slot);
      if (known) begin
        linebuf_read_gates: assert (read_enable == (advance && beat1 ? read1 : '0))
          else $error("read register gates %b, expected %b", read_enable, read1);
      end
      if (advance) begin
        linebuf_macro_access: assert ((!known || sram_ce == ce_expected) && sram_we == (beat0 ? write_slot : '0))
          else $error("macro ce %b we %b, expected ce %b", sram_ce, sram_we, ce_expected);
      end else if (held_known) begin
        linebuf_macro_stall: assert (sram_ce == held_ce && sram_we == '0)
          else $error("macro ce %b we %b in a stall, expected ce %b held", sram_ce, sram_we, held_ce);
      end
      if (known && beat2) begin
        linebuf_skip_bits: assert (tap_off == ~read2)
          else $error("vertical tap_off %b, expected %b", tap_off, ~read2);
        linebuf_frame_ramp: assert (ramp == ramp2)
          else $error("vertical ramp %0d, the frame's is %0d", ramp, ramp2);
      end
    end

    if (scan_en)
      known <= 1'b0;
    else if (!rst_n)
      known <= 1'b1;
    if (!rst_n) begin
      armed <= 1'b1;
      beat0 <= 1'b0;
      beat1 <= 1'b0;
      beat2 <= 1'b0;
      filled <= '0;
    end else if (advance) begin
      beat0 <= in_valid;
      beat1 <= real0;
      beat2 <= beat1;
      if (in_valid) begin
        sof0 <= in_sof;
        eol0 <= in_eol;
        col0 <= in_col;
        coc0 <= in_coc;
        ramp0 <= in_sof ? in_ramp : frame_ramp;
        if (in_sof)
          frame_ramp <= in_ramp;
      end
      if (beat0) begin
        filled <= sof0 ? write_slot : filled | write_slot;
        reach[slot] <= col0 == 8'd0 || (magnitude(coc0) + 3) / 4 > reach[slot] ? (magnitude(coc0) + 3) / 4 : reach[slot];
      end
      if (real0) begin
        read1 <= reads;
        ramp1 <= ramp0;
      end
      if (beat1) begin
        read2 <= read1;
        ramp2 <= ramp1;
      end
    end
    if (advance)
      held_ce <= ce_expected;
    if (scan_en)
      held_known <= 1'b0;
    else if (advance)
      held_known <= known;
    last_rst_n <= rst_n;
    last_write <= advance && beat0 && eol0;
    last_write_slot <= write_slot;
  end

endmodule

// output slice
module dof_output_slice_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       advance,
  input logic       in_valid,
  input logic       spare_valid,
  input logic       m_axis_tvalid,
  input logic       m_axis_tready,
  input logic       m_axis_tlast,
  input logic [1:0] m_axis_tuser,
  input logic       spare_enable,
  input logic       head_enable
);

  bit   armed = 1'b0;
  logic last_rst_n;
  logic last_tvalid;
  logic last_tready;
  logic last_head_enable;

  always @(posedge clk) begin
    if (armed && !last_rst_n) begin
      output_slice_reset: assert (!m_axis_tvalid && !spare_valid && !m_axis_tlast && m_axis_tuser == 2'b00)
        else $error("output slice after reset: tvalid %b spare %b tlast %b tuser %b", m_axis_tvalid, spare_valid,
                    m_axis_tlast, m_axis_tuser);
    end
    if (armed) begin
      output_advance: assert (advance == !spare_valid)
        else $error("advance %b with spare valid %b", advance, spare_valid);
      output_spare_gate: assert (spare_enable == (advance && in_valid && m_axis_tvalid && !m_axis_tready))
        else $error("spare gate %b", spare_enable);
    end
    if (armed && last_rst_n) begin
      output_head_gate: assert (last_head_enable == (m_axis_tvalid && (!last_tvalid || last_tready)))
        else $error("head gate %b, beat entering %b", last_head_enable, m_axis_tvalid);
    end

    if (!rst_n)
      armed <= 1'b1;
    last_rst_n <= rst_n;
    last_tvalid <= m_axis_tvalid;
    last_tready <= m_axis_tready;
    last_head_enable <= head_enable;
  end

endmodule

// The binds name the design's own modules and never its top, so they bind nothing in a flat netlist.

bind dof_reset dof_reset_checks #(.LEAVES(LEAVES)) u_checks (
  .clk        (clk),
  .core_rst_n (core_rst_n),
  .rst_n      (rst_n)
);

bind dof_input_slice dof_input_slice_checks u_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .s_tready    (s_tready),
  .m_tvalid    (m_tvalid),
  .m_tready    (m_tready),
  .skid_valid  (skid_valid),
  .main_enable (u_main_gate.enable),
  .skid_enable (u_skid_gate.enable)
);

bind dof_decode dof_decode_checks #(.TAPS(TAPS)) u_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .advance       (advance),
  .in_valid      (in_valid),
  .in_ready      (in_ready),
  .in_data       (in_data),
  .in_user       (in_user),
  .in_last       (in_last),
  .out_valid     (out_valid),
  .out_mask      (out_mask),
  .packet_start  (packet_start),
  .frame_open    (frame_open),
  .shadow        ({shadow_last_col, shadow_ramp, shadow_radius, shadow_gain, shadow_focus}),
  .active        ({last_col, cfg_ramp, cfg_radius, cfg_gain, cfg_focus}),
  .shadow_enable (u_shadow_gate.enable),
  .active_enable (u_active_gate.enable),
  .count_enable  (u_count_gate.enable),
  .period_enable (u_period_gate.enable),
  .tag_enable    (u_tag_gate.enable),
  .pixel_enable  (u_pixel_gate.enable)
);

bind dof_coc dof_coc_checks #(.TAPS(TAPS)) u_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .advance       (advance),
  .in_valid      (in_valid),
  .in_sof        (in_sof),
  .in_mask       (in_mask),
  .product_valid (product_valid),
  .out_valid     (out_valid),
  .limit         (limit),
  .ramp          (out_ramp),
  .config_enable (u_config_gate.enable),
  .tag1_enable   (u_tag1_gate.enable),
  .data1_enable  (u_data1_gate.enable),
  .tag2_enable   (u_tag2_gate.enable)
);

// the entry gates are listed for TAPS 17, so another TAPS fails to elaborate here
bind dof_hwindow dof_hwindow_checks #(.TAPS(TAPS)) u_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .scan_en      (scan_en),
  .advance      (advance),
  .in_valid     (in_valid),
  .in_sof       (in_sof),
  .in_eol       (in_eol),
  .in_coc       (in_coc),
  .in_rgb       (in_rgb),
  .shift        (shift),
  .entry_valid  (entry_valid),
  .entry_live   (entry_live),
  .pass_valid   (pass_valid),
  .tap_off      (tap_off),
  .tap_coc      (tap_coc),
  .tap_rgb      (tap_rgb),
  .ramp         (ramp),
  .entry_enable ({g_entry[16].u_entry_gate.enable, g_entry[15].u_entry_gate.enable, g_entry[14].u_entry_gate.enable,
                  g_entry[13].u_entry_gate.enable, g_entry[12].u_entry_gate.enable, g_entry[11].u_entry_gate.enable,
                  g_entry[10].u_entry_gate.enable, g_entry[9].u_entry_gate.enable, g_entry[8].u_entry_gate.enable,
                  g_entry[7].u_entry_gate.enable, g_entry[6].u_entry_gate.enable, g_entry[5].u_entry_gate.enable,
                  g_entry[4].u_entry_gate.enable, g_entry[3].u_entry_gate.enable, g_entry[2].u_entry_gate.enable,
                  g_entry[1].u_entry_gate.enable, g_entry[0].u_entry_gate.enable}),
  .older_enable (u_older_gate.enable),
  .ramp_enable  (u_ramp_gate.enable)
);

// the tap's checker takes the reset of the pass around it
bind dof_tap_weight dof_tap_weight_checks u_checks (
  .clk            (clk),
  .rst_n          (dof_pass.rst_n),
  .scan_en        (scan_en),
  .first_load     (first_load),
  .second_load    (second_load),
  .center         (center),
  .tap_off        (tap_off),
  .distance       (distance),
  .coc            (coc),
  .center_coc     (center_coc),
  .ramp           (ramp),
  .rgb_enable     (u_rgb_gate.enable),
  .weight_enable  (u_weight_gate.enable),
  .operand_enable (u_operand_gate.enable),
  .tap_operand    (tap_operand),
  .center_operand (center_operand)
);

bind dof_pass dof_pass_checks #(.TAPS(TAPS), .GROUP_B(GROUP_B), .TAG_W(TAG_W)) u_checks (
  .clk            (clk),
  .rst_n          (rst_n),
  .scan_en        (scan_en),
  .advance        (advance),
  .in_valid       (in_valid),
  .tap_off        (tap_off),
  .center         (center),
  .tap_dist       (tap_dist),
  .tap_coc        (tap_coc),
  .ramp           (ramp),
  .in_tag         (in_tag),
  .valid          (valid),
  .out_coc        (out_coc),
  .out_tag        (out_tag),
  .field_position (field_position),
  .sum_position   (sum_position),
  .narrow_select  (narrow_select),
  .sum_select     (sum_select),
  .divisor_select (divisor_select),
  .weight_sum     (weight_sum),
  .use_table      (u_reciprocal.use_table),
  .unit_enable    (u_unit_gate.enable),
  .first_enable   (g_stage_gate[1].g_used.u_gate.enable),
  .second_enable  (g_stage_gate[2].g_used.u_gate.enable),
  .third_enable   (g_stage_gate[3].g_used.u_gate.enable),
  .last_enable    (g_stage_gate[14].g_used.u_gate.enable),
  .wide_enable    ({g_wide[13].u_wide_gate.enable, g_wide[12].u_wide_gate.enable, g_wide[11].u_wide_gate.enable,
                    g_wide[10].u_wide_gate.enable, g_wide[9].u_wide_gate.enable, g_wide[8].u_wide_gate.enable,
                    g_wide[7].u_wide_gate.enable, g_wide[6].u_wide_gate.enable, g_wide[5].u_wide_gate.enable,
                    g_wide[4].u_wide_gate.enable, g_wide[3].u_wide_gate.enable}),
  .far_enable     (u_far_gate.enable),
  .field_enable   ({g_field[10].u_field_gate.enable, g_field[9].u_field_gate.enable, g_field[8].u_field_gate.enable,
                    g_field[7].u_field_gate.enable, g_field[6].u_field_gate.enable, g_field[5].u_field_gate.enable,
                    g_field[4].u_field_gate.enable, g_field[3].u_field_gate.enable, g_field[2].u_field_gate.enable,
                    g_field[1].u_field_gate.enable, g_field[0].u_field_gate.enable}),
  .narrow_enable  ({g_field[10].u_narrow_gate.enable, g_field[9].u_narrow_gate.enable, g_field[8].u_narrow_gate.enable,
                    g_field[7].u_narrow_gate.enable, g_field[6].u_narrow_gate.enable, g_field[5].u_narrow_gate.enable,
                    g_field[4].u_narrow_gate.enable, g_field[3].u_narrow_gate.enable, g_field[2].u_narrow_gate.enable,
                    g_field[1].u_narrow_gate.enable, g_field[0].u_narrow_gate.enable}),
  .sum_enable     ({g_sum_entry[6].u_sum_gate.enable, g_sum_entry[5].u_sum_gate.enable, g_sum_entry[4].u_sum_gate.enable,
                    g_sum_entry[3].u_sum_gate.enable, g_sum_entry[2].u_sum_gate.enable, g_sum_entry[1].u_sum_gate.enable,
                    g_sum_entry[0].u_sum_gate.enable}),
  .divisor_enable ({g_sum_entry[6].u_divisor_gate.enable, g_sum_entry[5].u_divisor_gate.enable,
                    g_sum_entry[4].u_divisor_gate.enable, g_sum_entry[3].u_divisor_gate.enable,
                    g_sum_entry[2].u_divisor_gate.enable, g_sum_entry[1].u_divisor_gate.enable,
                    g_sum_entry[0].u_divisor_gate.enable})
);

// the slot and read gates are listed for TAPS 17 as well
bind dof_linebuf dof_linebuf_checks #(.TAPS(TAPS)) u_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .advance       (advance),
  .in_valid      (in_valid),
  .in_sof        (in_sof),
  .in_eol        (in_eol),
  .in_col        (in_col),
  .in_coc        (in_coc),
  .in_ramp       (in_ramp),
  .valid0        (valid0),
  .valid1        (valid1),
  .out_valid     (out_valid),
  .write_slot    (write_slot),
  .slot_valid    (slot_valid),
  .sram_ce       (sram_ce),
  .sram_we       (sram_we),
  .tap_off       (tap_off),
  .ramp          (ramp),
  .first_enable  (u_gate0.enable),
  .second_enable (u_gate1.enable),
  .third_enable  (u_gate2.enable),
  .access_enable (u_gate_access.enable),
  .slot_enable   ({g_table[16].u_gate_slot.enable, g_table[15].u_gate_slot.enable, g_table[14].u_gate_slot.enable,
                   g_table[13].u_gate_slot.enable, g_table[12].u_gate_slot.enable, g_table[11].u_gate_slot.enable,
                   g_table[10].u_gate_slot.enable, g_table[9].u_gate_slot.enable, g_table[8].u_gate_slot.enable,
                   g_table[7].u_gate_slot.enable, g_table[6].u_gate_slot.enable, g_table[5].u_gate_slot.enable,
                   g_table[4].u_gate_slot.enable, g_table[3].u_gate_slot.enable, g_table[2].u_gate_slot.enable,
                   g_table[1].u_gate_slot.enable, g_table[0].u_gate_slot.enable}),
  .read_enable   ({g_read[16].u_gate_read.enable, g_read[15].u_gate_read.enable, g_read[14].u_gate_read.enable,
                   g_read[13].u_gate_read.enable, g_read[12].u_gate_read.enable, g_read[11].u_gate_read.enable,
                   g_read[10].u_gate_read.enable, g_read[9].u_gate_read.enable, g_read[8].u_gate_read.enable,
                   g_read[7].u_gate_read.enable, g_read[6].u_gate_read.enable, g_read[5].u_gate_read.enable,
                   g_read[4].u_gate_read.enable, g_read[3].u_gate_read.enable, g_read[2].u_gate_read.enable,
                   g_read[1].u_gate_read.enable, g_read[0].u_gate_read.enable})
);

bind dof_output_slice dof_output_slice_checks u_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .advance       (advance),
  .in_valid      (in_valid),
  .spare_valid   (spare_valid),
  .m_axis_tvalid (m_axis_tvalid),
  .m_axis_tready (m_axis_tready),
  .m_axis_tlast  (m_axis_tlast),
  .m_axis_tuser  (m_axis_tuser),
  .spare_enable  (u_spare_gate.enable),
  .head_enable   (u_head_gate.enable)
);
