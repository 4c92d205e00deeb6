// ---------------------------------------------------------------------------
// sce_record_dispatch.sv : divider arbitration and per-frame lane tracking
// ---------------------------------------------------------------------------
module sce_record_dispatch (
  input  logic                 clk,
  input  logic                 rst_n,

  // Closure FIFO heads
  input  logic [3:0]           head_valid_in,
  input  logic [3:0]           head_end_in,
  input  logic [3:0][1:0]      head_tag_in,
  input  logic [3:0]           head_error_in,
  input  logic [3:0][33:0]     head_sum_i_in,
  input  logic [3:0][42:0]     head_sum_ix_in,
  input  logic [3:0][44:0]     head_sum_iy_in,
  output logic [3:0]           head_pop_out,

  // Landing slots
  input  logic [3:0]           slot_valid_in,
  input  logic [3:0][2:0]      slot_type_in,
  input  logic [3:0][1:0]      slot_tag_in,
  input  logic [3:0]           slot_direct_in,
  input  logic [3:0][33:0]     slot_sum_i_in,
  output logic [3:0]           slot_take_out,

  // Completed union
  input  logic                 union_valid_in,
  input  logic                 union_error_in,
  input  logic                 union_empty_in,
  output logic                 union_take_out,

  // Sum read port of the merge unit
  output logic                 port_read_out,
  output logic                 port_union_out,
  output logic [3:0]           port_slot_out,
  input  logic [35:0]          port_sum_i_in,
  input  logic [46:0]          port_sum_ix_in,
  input  logic [46:0]          port_sum_iy_in,

  // Frame being filled
  input  logic                 cur_valid_in,
  input  logic [1:0]           cur_tag_in,
  input  logic                 cur_lost_in,
  input  logic [3:0]           cur_lanes_in,
  input  logic                 cur_closed_in,
  input  logic                 frame_advance_in,

  // Divider
  input  logic                 divider_idle_in,
  output logic                 divider_load_out,
  output logic [35:0]          divider_sum_i_out,
  output logic [46:0]          divider_sum_ix_out,
  output logic [46:0]          divider_sum_iy_out,
  output logic [1:0]           divider_lane_out,
  output logic                 divider_urgent_out,
  input  logic                 urgent_done_in,

  // Frame progress
  output logic                 flush_out,
  output logic                 ends_done_out,
  output logic                 first_clear_out,
  output logic                 frame_error_out,
  output logic                 idle_out
);

  import sce_pkg::*;

  localparam int SOURCE_UNION = 4;

  // =========================================================================
  // Candidates of the frame being filled
  // =========================================================================
  logic [3:0] slot_current;
  logic [3:0] head_current;
  logic [3:0] end_ready;
  logic [3:0] head_drop;
  logic [3:0] head_divide;
  logic [3:0] slot_drop;
  logic [3:0] slot_divide;
  logic       union_drop;
  logic       union_divide;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_current[k] = cur_valid_in & slot_valid_in[k] & (slot_tag_in[k] == cur_tag_in);
      head_current[k] = cur_valid_in & head_valid_in[k] & (head_tag_in[k] == cur_tag_in);

      // A frame end waits until the lane's frame maximum has left its slot
      end_ready[k]    = head_current[k] & head_end_in[k] & ~slot_current[k];
      head_drop[k]    = head_current[k] & ~head_end_in[k] & (cur_lost_in | (head_sum_i_in[k] == '0));
      head_divide[k]  = head_current[k] & ~head_end_in[k] & ~head_drop[k];
      slot_drop[k]    = slot_current[k] & ((slot_type_in[k] == REC_FRAME_MAX) | slot_direct_in[k])
                      & (cur_lost_in | (slot_sum_i_in[k] == '0));
      slot_divide[k]  = slot_current[k] & ((slot_type_in[k] == REC_FRAME_MAX) | slot_direct_in[k])
                      & ~slot_drop[k];
    end
    union_drop   = cur_valid_in & union_valid_in & (cur_lost_in | union_empty_in);
    union_divide = cur_valid_in & union_valid_in & ~union_drop;
  end

  // =========================================================================
  // Divider grant
  // =========================================================================
  // Frame maxima, overflowed seam records and unions go ahead of closures.
  logic [4:0] urgent_request;
  logic       urgent_any;
  logic [2:0] urgent_pointer;
  logic [2:0] urgent_pick;
  logic       closure_any;
  logic [1:0] closure_pointer;
  logic [1:0] closure_pick;

  assign urgent_request = {union_divide, slot_divide};
  assign urgent_any     = |urgent_request;
  assign closure_any    = |head_divide;

  always_comb begin
    urgent_pick = urgent_pointer;
    for (int step = 5; step >= 1; step--) begin
      if (urgent_request[(32'(urgent_pointer) + step) % 5]) begin
        urgent_pick = 3'((32'(urgent_pointer) + step) % 5);
      end
    end
    closure_pick = closure_pointer;
    for (int step = 4; step >= 1; step--) begin
      if (head_divide[2'(closure_pointer + 2'(step))]) begin
        closure_pick = 2'(closure_pointer + 2'(step));
      end
    end
  end

  logic       grant_valid;
  logic       grant_urgent;
  logic       grant_closure;
  logic [1:0] grant_lane;
  logic       grant_union;
  logic [3:0] grant_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid     <= 1'b0;
      grant_urgent    <= 1'b0;
      grant_closure   <= 1'b0;
      grant_lane      <= '0;
      grant_union     <= 1'b0;
      grant_slot      <= '0;
      urgent_pointer  <= '0;
      closure_pointer <= '0;
    end else if (grant_valid) begin
      grant_valid <= 1'b0;
      grant_union <= 1'b0;
      grant_slot  <= '0;
    end else if (divider_idle_in && urgent_any) begin
      grant_valid    <= 1'b1;
      grant_urgent   <= 1'b1;
      grant_closure  <= 1'b0;
      grant_lane     <= urgent_pick[1:0];
      grant_union    <= (urgent_pick == 3'(SOURCE_UNION));
      grant_slot     <= (urgent_pick == 3'(SOURCE_UNION)) ? 4'd0 : 4'd1 << urgent_pick[1:0];
      urgent_pointer <= urgent_pick;
    end else if (divider_idle_in && closure_any) begin
      grant_valid     <= 1'b1;
      grant_urgent    <= 1'b0;
      grant_closure   <= 1'b1;
      grant_lane      <= closure_pick;
      closure_pointer <= closure_pick;
    end
  end

  // Granted record enters the divider one cycle later. Records of one lane
  // keep stripe-local Ix, and the lane is added to x after the division.
  // Slots and unions are read through the merge unit's read port, whose
  // selects are these registers.
  assign port_read_out  = grant_union | (|grant_slot);
  assign port_union_out = grant_union;
  assign port_slot_out  = grant_slot;

  always_comb begin
    divider_load_out   = grant_valid;
    divider_urgent_out = grant_urgent;
    divider_lane_out   = grant_lane;
    if (grant_closure) begin
      divider_sum_i_out  = 36'(head_sum_i_in[grant_lane]);
      divider_sum_ix_out = 47'(head_sum_ix_in[grant_lane]);
      divider_sum_iy_out = 47'(head_sum_iy_in[grant_lane]);
    end else begin
      divider_sum_i_out  = port_sum_i_in;
      divider_sum_ix_out = port_sum_ix_in;
      divider_sum_iy_out = port_sum_iy_in;
    end
  end

  // =========================================================================
  // Consumption
  // =========================================================================
  logic [3:0] grant_head;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      grant_head[k] = grant_valid & grant_closure & (grant_lane == 2'(k));
    end
    head_pop_out   = grant_head | end_ready | head_drop;
    slot_take_out  = grant_slot | slot_drop;
    union_take_out = grant_union | union_drop;
  end

  // =========================================================================
  // Frame progress
  // =========================================================================
  logic [3:0]  max_taken;
  logic [3:0]  end_taken;
  logic        ends_all;
  logic        maxima_all;
  logic        flushed;
  logic [1:0]  urgent_in_flight;

  // Only the stripes that took the frame send its records, and a stripe can
  // still join it until the top closes the frame's start window
  assign ends_all   = cur_closed_in & (&(end_taken | ~cur_lanes_in));
  assign maxima_all = cur_closed_in & (&(max_taken | ~cur_lanes_in));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_taken        <= '0;
      end_taken        <= '0;
      flushed          <= 1'b0;
      flush_out        <= 1'b0;
      frame_error_out    <= 1'b0;
      urgent_in_flight <= '0;
    end else begin
      if (frame_advance_in) begin
        max_taken <= '0;
        end_taken <= '0;
        flushed   <= 1'b0;
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (slot_take_out[k] && slot_type_in[k] == REC_FRAME_MAX) begin
            max_taken[k] <= 1'b1;
          end
          if (end_ready[k]) begin
            end_taken[k] <= 1'b1;
          end
        end
        if (cur_valid_in && ends_all && !flushed) begin
          flushed <= 1'b1;
        end
      end
      flush_out     <= cur_valid_in & ends_all & ~flushed & ~frame_advance_in;
      frame_error_out <= (|(end_ready & head_error_in)) | (union_take_out & union_error_in);

      urgent_in_flight <= urgent_in_flight + 2'(grant_valid & grant_urgent) - 2'(urgent_done_in);
    end
  end

  // Flush is applied in the cycle flush_out is high
  assign ends_done_out   = cur_valid_in & flushed & ~flush_out;
  // No closure of a lane is brighter than its frame maximum, because the
  // partition keeps the brighter of the two. The first star therefore waits
  // for the frame maxima and unions only, and never for queued closures.
  assign first_clear_out = cur_valid_in & maxima_all & ~urgent_any & (urgent_in_flight == '0)
                         & ~(grant_valid & grant_urgent);
  assign idle_out        = ~grant_valid;

endmodule
