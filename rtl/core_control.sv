module core_control
  import binner_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic start_level,
  input  logic limit_write_level,
  input  logic [ADDR_WIDTH-1:0] csr_list_base,
  input  logic [CHUNK_WIDTH-1:0] csr_list_limit,
  input  logic csr_ptr_req,
  input  logic csr_ptr_sel,
  input  logic [7:0] csr_ptr_bin,
  input  logic intake_accept,
  input  logic intake_accept_last,
  input  logic intake_stall,
  input  logic [BANKS-1:0] bank_append,
  input  logic frame_done,
  input  logic overflow,
  input  logic l2_error,
  output logic frame_open,
  output logic frame_clear,
  output logic [ADDR_WIDTH-1:0] list_base,
  output logic [CHUNK_WIDTH-1:0] list_limit,
  output logic ptr_req,
  output logic ptr_sel,
  output logic [7:0] ptr_bin,
  output logic [5:0] status,
  output logic [31:0] prim_count,
  output logic [31:0] entry_count,
  output logic [31:0] stall_cycles,
  output logic ev_done,
  output logic ev_overflow,
  output logic ev_l2_error
);

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_CLEAR,
    FRAME_ARMED,
    FRAME_DRAIN
  } frame_state_t;

  frame_state_t state;
  logic [1:0] clear_count;
  logic start_seen;
  logic start;
  logic finish;
  logic done;
  logic l2_error_seen;
  logic overflow_seen;
  logic [3:0] append_count;
  logic accept_seen;
  logic stall_seen;
  logic [BANKS-1:0] append_seen;
  logic [2:0] event_in;
  logic [2:0] event_pulse;
  logic [2:0] event_tail;

  // start edge
  // The detector resets to seen. A start level that is still high when the
  // core leaves reset is then not taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_seen <= 1'b1;
    end else begin
      start_seen <= start_level;
    end
  end

  assign start = start_level & ~start_seen & (state == FRAME_IDLE);
  assign finish = (state == FRAME_DRAIN) & frame_done;

  // frame sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= FRAME_IDLE;
      clear_count <= '0;
      frame_clear <= 1'b0;
      frame_open <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)
        FRAME_IDLE: begin
          if (start) begin
            state <= FRAME_CLEAR;
            clear_count <= '0;
            frame_clear <= 1'b1;
            done <= 1'b0;
          end
        end
        FRAME_CLEAR: begin
          clear_count <= clear_count + 2'd1;
          if (clear_count == 2'd2) begin
            state <= FRAME_ARMED;
            frame_clear <= 1'b0;
            frame_open <= 1'b1;
          end
        end
        FRAME_ARMED: begin
          if (intake_accept_last) begin
            state <= FRAME_DRAIN;
            frame_open <= 1'b0;
          end
        end
        FRAME_DRAIN: begin
          if (frame_done) begin
            state <= FRAME_IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= FRAME_IDLE;
        end
      endcase
    end
  end

  // frame parameters
  always_ff @(posedge clk) begin
    if (rst) begin
      list_base <= '0;
      list_limit <= '0;
    end else begin
      if (start) begin
        list_base <= csr_list_base;
      end
      if (start | limit_write_level) begin
        list_limit <= csr_list_limit;
      end
    end
  end

  // counters
  // The accept and append pulses are counted a cycle late, so that neither the intake port's
  // input delay nor the wires from the banks meet the 32-bit adders in one cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      accept_seen <= 1'b0;
      append_seen <= '0;
    end else begin
      accept_seen <= intake_accept;
      append_seen <= bank_append;
    end
  end

  always_comb begin
    append_count = '0;
    for (int k = 0; k < BANKS; k++) begin
      append_count = append_count + 4'(append_seen[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prim_count <= '0;
      entry_count <= '0;
    end else if (start) begin
      prim_count <= '0;
      entry_count <= '0;
    end else begin
      prim_count <= prim_count + 32'(accept_seen);
      entry_count <= entry_count + 32'(append_count);
    end
  end

  // stall counter
  // A waiting descriptor is counted a cycle late, as an accept is, because desc_valid comes
  // from the port late in the cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      stall_seen <= 1'b0;
    end else begin
      stall_seen <= intake_stall & ((state == FRAME_CLEAR) | (state == FRAME_ARMED));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_cycles <= '0;
    end else if (start) begin
      stall_cycles <= '0;
    end else if (stall_seen & ~(&stall_cycles)) begin
      stall_cycles <= stall_cycles + 32'd1;
    end
  end

  // writer status
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_seen <= 1'b0;
      l2_error_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow;
      if (start) begin
        l2_error_seen <= 1'b0;
      end else if (l2_error) begin
        l2_error_seen <= 1'b1;
      end
    end
  end

  assign status[0] = (state == FRAME_ARMED);
  assign status[1] = (state != FRAME_IDLE);
  assign status[2] = done;
  assign status[3] = overflow_seen;
  assign status[4] = l2_error_seen;
  assign status[5] = rst;

  // event pulses
  // A pulse lasts two clk cycles, which exactly one ctl_clk edge samples.
  // An event during a pulse restarts the count, because a ctl_clk edge that
  // sampled the pulse early must not hide the later event from a clear.
  assign event_in[0] = finish;
  assign event_in[1] = overflow & ~overflow_seen;
  assign event_in[2] = l2_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_pulse <= '0;
      event_tail <= '0;
    end else begin
      event_pulse <= event_in | (event_pulse & ~event_tail);
      event_tail <= event_pulse & ~event_tail & ~event_in;
    end
  end

  assign ev_done = event_pulse[0];
  assign ev_overflow = event_pulse[1];
  assign ev_l2_error = event_pulse[2];

  // pointer window
  always_ff @(posedge clk) begin
    if (rst) begin
      ptr_req <= 1'b0;
      ptr_sel <= 1'b0;
      ptr_bin <= '0;
    end else begin
      ptr_req <= csr_ptr_req;
      ptr_sel <= csr_ptr_sel;
      ptr_bin <= csr_ptr_bin;
    end
  end

endmodule
