module assembly_buffers
  import binner_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic frame_clear,

  // word writes, one port a bank
  input  logic [BANKS-1:0] write_valid,
  input  logic [BANKS-1:0][BUFFER_WIDTH-1:0] write_buffer,
  input  logic [BANKS-1:0][1:0] write_word,
  input  logic [BANKS-1:0][WORD_WIDTH-1:0] write_data,
  input  logic [BANKS-1:0][BIN_WIDTH-1:0] write_bin,
  input  logic [BANKS-1:0] write_link,
  output logic [BANKS-1:0][BUFFERS-1:0] buffer_free,

  // oldest block of each bank still without a place in its list
  output logic [BANKS-1:0] pointer_valid,
  output logic [BANKS-1:0][BIN_WIDTH-1:0] pointer_bin,
  output logic [BANKS-1:0] pointer_link,
  output logic [BANKS-1:0][BUFFER_WIDTH-1:0] pointer_buffer,
  input  logic [BANKS-1:0] pointer_grant,
  input  logic [ENTRY_WIDTH-1:0] link_entry,

  // block index from the pointer pipeline
  input  logic index_valid,
  input  logic [BLOCK_ID_WIDTH-1:0] index_id,
  input  logic [INDEX_WIDTH-1:0] index_value,

  // oldest complete block of each bank with its index
  output logic [BANKS-1:0] output_valid,
  output logic [BANKS-1:0][BUFFER_WIDTH-1:0] output_buffer,
  input  logic [SLOTS-1:0] output_select,
  input  logic output_take,
  output logic [INDEX_WIDTH-1:0] output_index,

  // block copied out, and its buffer released a cycle later
  input  logic [SLOTS-1:0] read_select,
  output logic [BLOCK_WIDTH-1:0] read_data,
  input  logic release_valid,
  input  logic [SLOTS-1:0] release_select,

  output logic empty
);

  logic [BANKS-1:0][BUFFERS-1:0][3:0][WORD_WIDTH-1:0] data;
  logic [BANKS-1:0][BUFFERS-1:0][INDEX_WIDTH-1:0] index;
  logic [BANKS-1:0][BUFFERS-1:0][BIN_WIDTH-1:0] bin;
  logic [BANKS-1:0][BUFFERS-1:0] link;

  // block state
  logic [BANKS-1:0][BUFFERS-1:0] free;
  logic [BANKS-1:0][BUFFERS-1:0] pointed;
  logic [BANKS-1:0][BUFFERS-1:0] indexed;
  logic [BANKS-1:0][BUFFERS-1:0] complete;
  logic [BANKS-1:0][BUFFERS-1:0] sent;
  logic [BANKS-1:0][BUFFER_WIDTH-1:0] pointer_turn;
  logic [BANKS-1:0][BUFFER_WIDTH-1:0] output_turn;

  // writes
  logic [BANKS-1:0][BUFFERS-1:0] keep;
  logic [BANKS-1:0][BUFFERS-1:0][3:0] word_write;
  logic [BANKS-1:0][BUFFERS-1:0] slot7_write;
  logic [BANKS-1:0][BUFFERS-1:0] link_write;
  logic [BANKS-1:0][BUFFERS-1:0] index_write;
  logic [BANKS-1:0][BUFFERS-1:0] taken;
  logic [BANKS-1:0][BUFFERS-1:0] released;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
      for (genvar w = 0; w < 4; w++) begin : g_word
        assign word_write[k][b][w] = write_valid[k] && write_buffer[k] == BUFFER_WIDTH'(b) && write_word[k] == w[1:0];
      end
      assign slot7_write[k][b] = word_write[k][b][3] && !write_link[k];
      assign link_write[k][b] = pointer_grant[k] && pointer_turn[k] == BUFFER_WIDTH'(b) && link[k][b];
      assign index_write[k][b] = index_valid && index_id == {k[2:0], BUFFER_WIDTH'(b)};
      assign taken[k][b] = output_take && output_select[BUFFERS * k + b];
      assign released[k][b] = release_valid && release_select[BUFFERS * k + b];
      assign keep[k][b] = !(rst || released[k][b]);

      // A block holds its buffer from its first word until it is copied out, and it is in its
      // bank's pointer order and output order from its first word on.
      always_ff @(posedge clk) begin
        if (rst || frame_clear || released[k][b]) begin
          free[k][b] <= 1'b1;
          pointed[k][b] <= 1'b0;
          indexed[k][b] <= 1'b0;
          complete[k][b] <= 1'b0;
          sent[k][b] <= 1'b0;
        end else begin
          if (word_write[k][b][0]) begin
            free[k][b] <= 1'b0;
          end
          if (word_write[k][b][3]) begin
            complete[k][b] <= 1'b1;
          end
          if (pointer_grant[k] && pointer_turn[k] == BUFFER_WIDTH'(b)) begin
            pointed[k][b] <= 1'b1;
          end
          if (index_write[k][b]) begin
            indexed[k][b] <= 1'b1;
          end
          if (taken[k][b]) begin
            sent[k][b] <= 1'b1;
          end
        end
      end

      // A buffer is cleared at reset and at its release, and its words and index are then ORed
      // in once, so a bit costs one AND-OR gate instead of a hold multiplexer. The release comes
      // from flops a cycle after the block was copied out, and no drain reaches the buffer before
      // the bank has seen it free. On a link block the drain leaves slot 7 clear for the LINK,
      // which goes in at the pointer grant, before or after the drain's last word.
      always_ff @(posedge clk) begin
        for (int w = 0; w < 3; w++) begin
          data[k][b][w] <= (data[k][b][w] & {WORD_WIDTH{keep[k][b]}})
                         | (write_data[k] & {WORD_WIDTH{word_write[k][b][w]}});
        end
        data[k][b][3][31:0] <= (data[k][b][3][31:0] & {32{keep[k][b]}})
                             | (write_data[k][31:0] & {32{word_write[k][b][3]}});
        data[k][b][3][63:32] <= (data[k][b][3][63:32] & {32{keep[k][b]}})
                              | (write_data[k][63:32] & {32{slot7_write[k][b]}})
                              | (link_entry & {32{link_write[k][b]}});
        index[k][b] <= (index[k][b] & {INDEX_WIDTH{keep[k][b]}})
                     | (index_value & {INDEX_WIDTH{index_write[k][b]}});
      end

      // bin and link flag of each block
      always_ff @(posedge clk) begin
        if (word_write[k][b][0]) begin
          bin[k][b] <= write_bin[k];
          link[k][b] <= write_link[k];
        end
      end
    end

    // Each order passes to the next buffer when its block is served, and a first word into a
    // bank whose other blocks are all free or served in that order takes the turn.
    logic [BUFFERS-1:0] pointer_idle;
    logic [BUFFERS-1:0] output_idle;
    logic pointer_claim;
    logic output_claim;

    always_comb begin
      pointer_claim = write_valid[k] && write_word[k] == 2'd0;
      output_claim = write_valid[k] && write_word[k] == 2'd0;
      for (int c = 0; c < BUFFERS; c++) begin
        pointer_idle[c] = free[k][c] || pointed[k][c];
        output_idle[c] = free[k][c] || sent[k][c];
        if (write_buffer[k] != BUFFER_WIDTH'(c)) begin
          pointer_claim = pointer_claim && pointer_idle[c];
          output_claim = output_claim && output_idle[c];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst || frame_clear) begin
        pointer_turn[k] <= '0;
        output_turn[k] <= '0;
      end else begin
        if (pointer_grant[k]) begin
          pointer_turn[k] <= pointer_turn[k] == BUFFER_WIDTH'(BUFFERS - 1) ? '0 : pointer_turn[k] + 1'b1;
        end else if (pointer_claim) begin
          pointer_turn[k] <= write_buffer[k];
        end
        if (|taken[k]) begin
          output_turn[k] <= output_turn[k] == BUFFER_WIDTH'(BUFFERS - 1) ? '0 : output_turn[k] + 1'b1;
        end else if (output_claim) begin
          output_turn[k] <= write_buffer[k];
        end
      end
    end

    // next blocks of each bank
    assign pointer_buffer[k] = pointer_turn[k];
    assign pointer_valid[k] = !free[k][pointer_turn[k]] && !pointed[k][pointer_turn[k]];
    assign pointer_bin[k] = bin[k][pointer_turn[k]];
    assign pointer_link[k] = link[k][pointer_turn[k]];
    assign output_buffer[k] = output_turn[k];
    assign output_valid[k] = complete[k][output_turn[k]] && indexed[k][output_turn[k]] && !sent[k][output_turn[k]];
  end

  // Flat views of the buffers, indexed BUFFERS k + b, because Icarus Verilog accepts a variable index
  // only in the last dimension of a select.
  logic [SLOTS-1:0][BLOCK_WIDTH-1:0] buffer_data;
  logic [SLOTS-1:0][INDEX_WIDTH-1:0] buffer_index;

  assign buffer_data = data;
  assign buffer_index = index;

  // one-hot selections
  always_comb begin
    read_data = '0;
    output_index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (read_select[i]) begin
        read_data = read_data | buffer_data[i];
      end
      if (output_select[i]) begin
        output_index = output_index | buffer_index[i];
      end
    end
  end

  // The banks see a buffer free from its release on, a cycle before its state is cleared, so
  // that the registered release costs them no cycle. Their first word reaches the buffer two
  // cycles after they see it free at the earliest.
  assign buffer_free = free | released;

  assign empty = &free;

endmodule
