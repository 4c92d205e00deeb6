// ---------------------------------------------------------------------------
// sce_record_heap.sv : star heap inserts, in-place sort and drain reads
// ---------------------------------------------------------------------------
module sce_record_heap (
  input  logic             clk,
  input  logic             rst_n,

  // Bank bookkeeping
  input  logic [1:0]       bank_clear_in,
  input  logic [1:0]       sort_start_in,
  output logic [1:0]       sorting_out,
  output logic [1:0][7:0]  count_out,
  output logic [15:0]      drop_out,
  output logic             busy_out,
  output logic             busy_bank_out,
  output logic [19:0]      root_flux_out,

  // Insert requests
  input  logic             insert_valid_in,
  input  logic             insert_bank_in,
  input  logic [63:0]      insert_data_in,
  input  logic             insert_brighter_in,
  output logic             insert_take_out,

  // Brightest star of a completed bank, written to its word 255
  input  logic             store_valid_in,
  input  logic             store_bank_in,
  output logic             store_done_out,

  // Drain reads
  input  logic             read_valid_in,
  input  logic             read_bank_in,
  input  logic [7:0]       read_index_in,
  output logic             read_grant_out,
  output logic             read_return_out,
  output logic [63:0]      read_data_out,

  // Star memory port
  output logic             ram_enable_out,
  output logic             ram_write_out,
  output logic [8:0]       ram_address_out,
  output logic [63:0]      ram_data_out,
  input  logic [63:0]      ram_q_in
);

  import sce_pkg::*;

  localparam int HEAP_SIZE = STAR_LIST_SIZE - 1;

  typedef enum logic [4:0] {
    E_IDLE,
    E_DECIDE,
    E_UP_READ,
    E_UP_WAIT,
    E_UP_COMPARE,
    E_UP_WRITE,
    E_FINAL,
    E_DOWN_START,
    E_DOWN_RIGHT,
    E_DOWN_LEFT,
    E_DOWN_COMPARE,
    E_DOWN_WRITE,
    E_EXTRACT_ROOT,
    E_EXTRACT_LAST,
    E_EXTRACT_WAIT,
    E_EXTRACT_TAKE,
    E_EXTRACT_WRITE,
    E_STORE
  } engine_state_t;

  // =========================================================================
  // Bank bookkeeping
  // =========================================================================
  logic [1:0][7:0]  count;
  logic [15:0]      drop;
  logic [1:0][7:0]  sort_size;
  logic [1:0]       sorting;
  logic [19:0]      root_flux;

  assign count_out     = count;
  assign drop_out      = drop;
  assign sorting_out   = sorting;
  assign root_flux_out = root_flux;

  // =========================================================================
  // Operation choice
  // =========================================================================
  engine_state_t state;
  logic          bank;
  logic [7:0]    index;
  logic [7:0]    probe;
  logic [7:0]    heap_size;
  logic [63:0]   value;
  logic [63:0]   child;
  logic [7:0]    child_index;
  logic          right_valid;
  logic          move;
  logic          decide_full;
  logic          decide_brighter;
  logic          drain_turn;
  logic          sort_turn;

  logic          sort_ready;
  logic          sort_bank;
  logic          start_store;
  logic          start_insert;
  logic          start_extract;
  logic          insert_full;

  always_comb begin
    sort_ready = |sorting;
    sort_bank  = sorting[1] & ~sorting[0];
  end

  // A store goes first, because a new frame waits for the register it frees
  assign start_store     = (state == E_IDLE) & store_valid_in;
  assign read_grant_out  = (state == E_IDLE) & ~store_valid_in & read_valid_in
                         & (drain_turn | ~(insert_valid_in | sort_ready));
  assign start_insert    = (state == E_IDLE) & ~store_valid_in & ~read_grant_out & insert_valid_in
                         & (~sort_ready | ~sort_turn);
  assign start_extract   = (state == E_IDLE) & ~store_valid_in & ~read_grant_out & sort_ready
                         & ~start_insert;
  assign insert_full     = (count[insert_bank_in] == 8'(HEAP_SIZE));
  assign insert_take_out = start_insert;

  // Inserts and sort steps take turns when both wait
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_turn      <= 1'b0;
      sort_turn <= 1'b0;
    end else begin
      if (read_grant_out) begin
        drain_turn <= 1'b0;
      end else if (start_insert || start_extract) begin
        drain_turn <= 1'b1;
      end
      if (start_insert) begin
        sort_turn <= 1'b1;
      end else if (start_extract) begin
        sort_turn <= 1'b0;
      end
    end
  end

  // =========================================================================
  // Engine
  // =========================================================================
  logic [8:0]  left_index;
  logic [8:0]  right_index;
  logic [7:0]  parent_index;
  logic        right_smaller;
  logic [63:0] smaller_child;
  logic        child_below_value;

  assign left_index    = {index, 1'b1};
  assign right_index   = 9'(probe) + 9'd1;
  assign parent_index  = (index - 8'd1) >> 1;
  assign right_smaller = right_valid & (ram_q_in[63:44] < child[63:44]);
  assign smaller_child = right_smaller ? ram_q_in : child;

  always_comb begin
    if (right_valid) begin
      child_below_value = (ram_q_in[63:44] < value[63:44]) | (child[63:44] < value[63:44]);
    end else begin
      child_below_value = child[63:44] < value[63:44];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= E_IDLE;
      bank        <= 1'b0;
      index       <= '0;
      probe       <= '0;
      heap_size   <= '0;
      value       <= '0;
      child       <= '0;
      child_index <= '0;
      right_valid <= 1'b0;
      move        <= 1'b0;
      decide_full     <= 1'b0;
      decide_brighter <= 1'b0;
    end else begin
      case (state)
        E_IDLE: begin
          // The root only changes while the engine runs, so the decision
          // can be taken from the queue head before the operation starts
          if (start_store) begin
            bank  <= store_bank_in;
            value <= insert_data_in;
            state <= E_STORE;
          end else if (start_insert) begin
            bank            <= insert_bank_in;
            value           <= insert_data_in;
            decide_full     <= insert_full;
            decide_brighter <= insert_brighter_in;
            state           <= E_DECIDE;
          end else if (start_extract) begin
            bank      <= sort_bank;
            heap_size <= sort_size[sort_bank];
            state     <= E_EXTRACT_ROOT;
          end
        end

        // A full heap keeps the newcomer only if it beats the root
        E_DECIDE: begin
          if (!decide_full) begin
            index <= count[bank];
            state <= (count[bank] == 8'd0) ? E_FINAL : E_UP_READ;
          end else if (decide_brighter) begin
            index     <= 8'd0;
            heap_size <= 8'(HEAP_SIZE);
            state     <= E_DOWN_START;
          end else begin
            state <= E_IDLE;
          end
        end

        // Sift up
        E_UP_READ: begin
          probe <= parent_index;
          state <= E_UP_WAIT;
        end

        E_UP_WAIT: begin
          state <= E_UP_COMPARE;
        end

        E_UP_COMPARE: begin
          child <= ram_q_in;
          move  <= ram_q_in[63:44] > value[63:44];
          state <= E_UP_WRITE;
        end

        E_UP_WRITE: begin
          if (move) begin
            index <= probe;
            state <= (probe == 8'd0) ? E_FINAL : E_UP_READ;
          end else begin
            state <= E_IDLE;
          end
        end

        E_FINAL: begin
          state <= E_IDLE;
        end

        // Sift down
        E_DOWN_START: begin
          if (left_index >= {1'b0, heap_size}) begin
            state <= E_IDLE;
          end else begin
            probe <= left_index[7:0];
            state <= E_DOWN_RIGHT;
          end
        end

        E_DOWN_RIGHT: begin
          right_valid <= right_index < {1'b0, heap_size};
          state       <= E_DOWN_LEFT;
        end

        E_DOWN_LEFT: begin
          child       <= ram_q_in;
          child_index <= probe;
          state       <= E_DOWN_COMPARE;
        end

        E_DOWN_COMPARE: begin
          child       <= smaller_child;
          child_index <= right_smaller ? probe + 8'd1 : probe;
          move        <= child_below_value;
          state       <= E_DOWN_WRITE;
        end

        E_DOWN_WRITE: begin
          if (move) begin
            index <= child_index;
            state <= E_DOWN_START;
          end else begin
            state <= E_IDLE;
          end
        end

        // One sort step moves the root behind the shrinking heap
        E_EXTRACT_ROOT: begin
          state <= E_EXTRACT_LAST;
        end

        E_EXTRACT_LAST: begin
          state <= E_EXTRACT_WAIT;
        end

        E_EXTRACT_WAIT: begin
          child <= ram_q_in;
          state <= E_EXTRACT_TAKE;
        end

        E_EXTRACT_TAKE: begin
          value <= ram_q_in;
          state <= E_EXTRACT_WRITE;
        end

        E_EXTRACT_WRITE: begin
          heap_size <= heap_size - 8'd1;
          index     <= 8'd0;
          state     <= E_DOWN_START;
        end

        E_STORE: begin
          state <= E_IDLE;
        end

        default: begin
          state <= E_IDLE;
        end
      endcase
    end
  end

  // =========================================================================
  // Memory port
  // =========================================================================
  logic [7:0] ram_index;

  always_comb begin
    ram_enable_out = 1'b0;
    ram_write_out  = 1'b0;
    ram_index      = index;
    ram_data_out   = value;
    case (state)
      E_IDLE: begin
        ram_enable_out = read_grant_out;
        ram_index      = read_index_in;
      end
      E_UP_READ: begin
        ram_enable_out = 1'b1;
        ram_index      = parent_index;
      end
      E_UP_WRITE: begin
        ram_enable_out = 1'b1;
        ram_write_out  = 1'b1;
        ram_data_out   = move ? child : value;
      end
      E_FINAL: begin
        ram_enable_out = 1'b1;
        ram_write_out  = 1'b1;
      end
      E_DOWN_START: begin
        ram_enable_out = 1'b1;
        ram_write_out  = (left_index >= {1'b0, heap_size});
        ram_index      = ram_write_out ? index : left_index[7:0];
      end
      E_DOWN_RIGHT: begin
        ram_enable_out = right_index < {1'b0, heap_size};
        ram_index      = right_index[7:0];
      end
      E_DOWN_WRITE: begin
        ram_enable_out = 1'b1;
        ram_write_out  = 1'b1;
        ram_data_out   = move ? child : value;
      end
      E_EXTRACT_ROOT: begin
        ram_enable_out = 1'b1;
        ram_index      = 8'd0;
      end
      E_EXTRACT_LAST: begin
        ram_enable_out = 1'b1;
        ram_index      = heap_size - 8'd1;
      end
      E_EXTRACT_WRITE: begin
        ram_enable_out = 1'b1;
        ram_write_out  = 1'b1;
        ram_index      = heap_size - 8'd1;
        ram_data_out   = child;
      end
      E_STORE: begin
        ram_enable_out = 1'b1;
        ram_write_out  = 1'b1;
        ram_index      = 8'(HEAP_SIZE);
      end
      default: begin
      end
    endcase
  end

  assign ram_address_out = {(state == E_IDLE) ? read_bank_in : bank, ram_index};

  // Drain read data returns two cycles after the request
  logic read_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay      <= 1'b0;
      read_return_out <= 1'b0;
    end else begin
      read_delay      <= read_grant_out;
      read_return_out <= read_delay;
    end
  end

  assign read_data_out = ram_q_in;
  assign busy_out       = (state != E_IDLE);
  assign busy_bank_out  = bank;
  assign store_done_out = (state == E_STORE);

  // =========================================================================
  // Bookkeeping updates
  // =========================================================================
  logic root_write;

  assign root_write = ram_enable_out & ram_write_out & (state != E_IDLE) & (ram_index == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= '0;
      drop      <= '0;
      sort_size <= '0;
      sorting   <= '0;
      root_flux <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (bank_clear_in[b]) begin
          count[b]   <= '0;
          sorting[b] <= 1'b0;
        end else if (sort_start_in[b]) begin
          sorting[b] <= (count[b] >= 8'd2);
        end

        // The sort size follows the count until the sort starts, which keeps
        // its 16 flops off the long frame completion path
        if (!sorting[b]) begin
          sort_size[b] <= count[b];
        end
      end

      if (state == E_DECIDE) begin
        if (!decide_full) begin
          count[bank] <= count[bank] + 8'd1;
        end else if (drop != 16'hFFFF) begin
          drop <= drop + 16'd1;
        end
      end

      if (state == E_EXTRACT_WRITE) begin
        sort_size[bank] <= heap_size - 8'd1;
        if (heap_size == 8'd2) begin
          sorting[bank] <= 1'b0;
        end
      end

      // Only the filling bank meets a full heap, so only its root flux is
      // kept. The first insert into a cleared bank writes the root again.
      if (root_write && (bank == insert_bank_in)) begin
        root_flux <= ram_data_out[63:44];
      end

      // Drops count for the filling bank alone, which the last clear named
      if (|bank_clear_in) begin
        drop <= '0;
      end
    end
  end

endmodule
