// ---------------------------------------------------------------------------
// sce_record_rules.sv : frame maximum and frame parity rules of a lane
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module sce_record_rules (
  input logic        clk,
  input logic        rst_n,

  input logic [11:0] pix_data,
  input logic        pix_valid,
  input logic        pix_line,
  input logic [11:0] cfg_offset,

  input logic        bg_req,
  input logic [4:0]  bg_req_row,
  input logic        bg_valid,
  input logic [2:0]  bg_tile,
  input logic [11:0] bg_value,

  input logic        rec_valid,
  input logic        rec_last,
  input logic [95:0] rec_data,

  input logic        frame_start,
  input logic        frame_end
);

  localparam int REC_CLOSURE   = 0;
  localparam int REC_SEAM      = 1;
  localparam int REC_FRAME_MAX = 4;
  localparam int REC_FRAME_END = 5;

  typedef struct {
    int     index;
    longint weight;
  } frame_weight_t;

  // =========================================================================
  // Failure
  // =========================================================================

  // +no_record_rules leaves the bench's own record checks to report a fault
  string scope_name;
  bit    silent;
  initial begin
    scope_name = $sformatf("%m");
    silent     = $test$plusargs("no_record_rules");
  end

  function automatic void rule_failed(string rule, string message);
    if (silent) return;
    $display("[%0t] MISMATCH RECORD RULE %s in %s: %s", $time, rule, scope_name, message);
    $display("BENCH FAIL");
    $fatal(1, "record rule %s: %s", rule, message);
  endfunction

  // =========================================================================
  // Foreground weight of each accepted frame
  // =========================================================================
  // The pixel ports are delayed by the two stages of the pixel front, so the
  // frame start and end pulses fall on the pixel that caused them.

  logic [11:0] data_d1, data_d2;
  logic        valid_d1, valid_d2;
  logic        line_d1, line_d2;
  logic [11:0] offset_d1, offset_d2;

  int            background [32][8];
  int            answer_row;
  bit            in_frame;
  int            frame_index;
  int            frame_line;
  int            frame_column;
  int            frame_offset;
  longint        frame_weight;
  frame_weight_t ended[$];

  function automatic longint pixel_weight(int value, int line, int column, int offset);
    int background_value;
    background_value = background[(line / 128) % 32][(column / 128) % 8];
    return (value > background_value + offset) ? longint'(value - background_value) : 64'd0;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_d1 <= '0;
      data_d2 <= '0;
      valid_d1 <= 1'b0;
      valid_d2 <= 1'b0;
      line_d1 <= 1'b0;
      line_d2 <= 1'b0;
      offset_d1 <= '0;
      offset_d2 <= '0;
      foreach (background[row, tile]) background[row][tile] = 0;
      answer_row = 0;
      in_frame = 0;
      frame_index = -1;
      frame_line = 0;
      frame_column = 0;
      frame_offset = 0;
      frame_weight = 0;
      ended.delete();
    end else begin
      data_d1 <= pix_data;
      data_d2 <= data_d1;
      valid_d1 <= pix_valid;
      valid_d2 <= valid_d1;
      line_d1 <= pix_line;
      line_d2 <= line_d1;
      offset_d1 <= cfg_offset;
      offset_d2 <= offset_d1;

      // Background answers
      if (bg_req === 1'b1) answer_row = int'(bg_req_row);
      if (bg_valid === 1'b1) background[answer_row][int'(bg_tile)] = int'(bg_value);

      // Pixels of the open frame
      if (frame_start === 1'b1) begin
        in_frame = 1;
        frame_index++;
        frame_line = 0;
        frame_column = 0;
        frame_offset = int'(offset_d2);
        frame_weight = pixel_weight(int'(data_d2), 0, 0, frame_offset);
      end else if (in_frame && valid_d2 === 1'b1) begin
        if (line_d2 === 1'b1) begin
          frame_line++;
          frame_column = 0;
        end else begin
          frame_column++;
        end
        frame_weight += pixel_weight(int'(data_d2), frame_line, frame_column, frame_offset);
      end
      if (frame_end === 1'b1 && in_frame) begin
        frame_weight_t item;
        item.index = frame_index;
        item.weight = frame_weight;
        ended.push_back(item);
        in_frame = 0;
      end
    end
  end

  // =========================================================================
  // Records of each parity
  // =========================================================================
  // A parity is closed from its FRAME_END record until the next frame of that
  // parity starts, so any record of it in between belongs to the wrong frame.

  logic [95:0] beat0;
  longint      closure_max [2];
  bit          max_seen    [2];
  longint      max_value   [2];
  longint      sums_total  [2];
  bit          closed      [2];
  int          started;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat0 <= '0;
      started = 0;
      for (int p = 0; p < 2; p++) begin
        closure_max[p] = 0;
        max_seen[p] = 0;
        max_value[p] = 0;
        sums_total[p] = 0;
        closed[p] = 1;
      end
    end else begin
      if (frame_start === 1'b1) begin
        closed[started % 2] = 0;
        started++;
      end

      if (rec_valid === 1'b1 && rec_last !== 1'b1) begin
        beat0 <= rec_data;
      end else if (rec_valid === 1'b1) begin
        int     kind;
        int     parity;
        bit     error;
        longint sum_i;
        kind = int'(beat0[95:93]);
        parity = int'(beat0[92]);
        error = beat0[91];
        sum_i = longint'(beat0[90:57]);

        if (closed[parity])
          rule_failed("frame parity", $sformatf("record type %0d of parity %0d after that parity's FRAME_END and before its next frame",
                                                kind, parity));

        // Frame maximum against the closures of its parity
        if (kind == REC_CLOSURE) begin
          if (max_seen[parity] && sum_i > max_value[parity])
            rule_failed("frame maximum", $sformatf("CLOSURE sum_i %0d of parity %0d above its FRAME_MAX %0d", sum_i, parity,
                                                   max_value[parity]));
          if (sum_i > closure_max[parity]) closure_max[parity] = sum_i;
        end
        if (kind == REC_FRAME_MAX) begin
          if (max_seen[parity])
            rule_failed("frame maximum", $sformatf("second FRAME_MAX of parity %0d", parity));
          if (closure_max[parity] > sum_i)
            rule_failed("frame maximum", $sformatf("FRAME_MAX sum_i %0d of parity %0d below an earlier CLOSURE %0d", sum_i,
                                                   parity, closure_max[parity]));
          max_seen[parity] = 1;
          max_value[parity] = sum_i;
        end
        if (kind inside {REC_CLOSURE, REC_SEAM, REC_FRAME_MAX}) sums_total[parity] += sum_i;

        // Sums of the frame against its foreground weight
        if (kind == REC_FRAME_END) begin
          if (ended.size() == 0) begin
            rule_failed("frame parity", $sformatf("FRAME_END of parity %0d before its frame has ended", parity));
          end else begin
            frame_weight_t item;
            item = ended.pop_front();
            if (item.index % 2 != parity)
              rule_failed("frame parity", $sformatf("FRAME_END of accepted frame %0d with parity %0d", item.index, parity));
            if (!error && sums_total[parity] != item.weight)
              rule_failed("frame parity", $sformatf("records of parity %0d carry sum_i %0d, frame %0d has foreground weight %0d",
                                                    parity, sums_total[parity], item.index, item.weight));
            if (error)
              $display("record rules %s: frame %0d, sum_i %0d not compared, FRAME_END error", scope_name, item.index,
                       sums_total[parity]);
            else
              $display("record rules %s: frame %0d, sum_i %0d equals the foreground weight", scope_name, item.index,
                       sums_total[parity]);
          end
          closure_max[parity] = 0;
          max_seen[parity] = 0;
          max_value[parity] = 0;
          sums_total[parity] = 0;
          closed[parity] = 1;
        end
      end
    end
  end

endmodule
