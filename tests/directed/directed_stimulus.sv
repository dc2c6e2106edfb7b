package directed_stimulus;

  import binner_model::*;

  localparam int BANKS = 8;
  localparam int BANK_BINS = 32;

  // The macro probe calls these helpers at many places, and Verilator's inlining of each call
  // made its build about twice as long, so they are kept as functions.

  // global bin of bin b of bank k
  function automatic int bank_bin(int bank, int bin);
    /*verilator no_inline_task*/
    return bin_of(4 * (bin % 4) + bank % 4, 2 * (bin / 4) + bank / 4);
  endfunction

  // the n-th bin of a bank whose first block starts at the slot
  function automatic int bin_with_start(int bank, int slot, int n);
    int found;
    found = 0;
    for (int bin = 0; bin < BANK_BINS; bin++) begin
      if (start_slot(bank_bin(bank, bin)) == slot) begin
        if (found == n) begin
          return bank_bin(bank, bin);
        end
        found++;
      end
    end
    return -1;
  endfunction

  // view 0 alone on one bin with layer 0, so exactly one entry of kind 01
  function automatic logic [127:0] single_entry(int bin, int prim);
    int x;
    int y;
    x = 128 * bin_x(bin);
    y = 128 * bin_y(bin);
    return pack_descriptor(prim, pack_box(x, y, x, y), 44'h0, 16'h0001, 1, 0);
  endfunction

  function automatic logic [31:0] single_value(int prim);
    return view_entry(1, 0, 0, prim);
  endfunction

  // a zero mask yields no entry, and its desc_last still ends the frame
  function automatic logic [127:0] empty_descriptor(int prim);
    return pack_descriptor(prim, pack_box(0, 0, 0, 0), pack_box(0, 0, 0, 0), 16'h0, 1, 1);
  endfunction

  // list layout, where block j of a bin holds entries from its first slot to before its end slot
  function automatic int first_slot(int bin, int block);
    /*verilator no_inline_task*/
    return block == 0 ? start_slot(bin) : 0;
  endfunction

  function automatic int end_slot(int block);
    /*verilator no_inline_task*/
    return block % BLOCKS_PER_CHUNK == BLOCKS_PER_CHUNK - 1 ? SLOTS - 1 : SLOTS;
  endfunction

  function automatic int block_base(int bin, int block);
    /*verilator no_inline_task*/
    int base;
    base = 0;
    for (int j = 0; j < block; j++) begin
      base += end_slot(j) - first_slot(bin, j);
    end
    return base;
  endfunction

  // list position of a slot, -1 for a PAD, LINK or unused slot
  function automatic int position_of(int bin, int block, int slot);
    /*verilator no_inline_task*/
    if (slot < first_slot(bin, block) || slot >= end_slot(block)) begin
      return -1;
    end
    return block_base(bin, block) + slot - first_slot(bin, block);
  endfunction

  function automatic void place(int bin, int position, output int block, output int slot);
    /*verilator no_inline_task*/
    int left;
    left = position;
    block = 0;
    while (left >= end_slot(block) - first_slot(bin, block)) begin
      left -= end_slot(block) - first_slot(bin, block);
      block++;
    end
    slot = first_slot(bin, block) + left;
  endfunction

  function automatic bit completes_block(int bin, int position);
    /*verilator no_inline_task*/
    int block;
    int slot;
    place(bin, position, block, slot);
    return slot == end_slot(block) - 1;
  endfunction

endpackage
