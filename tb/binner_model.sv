package binner_model;

  // sizes
  localparam int BINS = 256;
  localparam int SLOTS = 8;
  localparam int BLOCKS_PER_CHUNK = 32;
  localparam int HEAD_TABLE_BLOCKS = 32;
  localparam int MAX_OUTSTANDING = 64;

  // entry codes
  localparam logic [31:0] ENTRY_END = 32'h0000_0000;
  localparam logic [31:0] ENTRY_ESCAPE = 32'h1000_0000;
  localparam logic [31:0] ENTRY_LINK = 32'h2000_0000;
  localparam logic [31:0] ENTRY_PAD = 32'h3000_0000;
  localparam logic [31:0] NO_BLOCK = 32'hFFFF_FFFF;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_LIST_BASE_LO = 12'h008;
  localparam logic [11:0] REG_LIST_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_LIST_LIMIT = 12'h010;
  localparam logic [11:0] REG_CHUNKS_USED = 12'h014;
  localparam logic [11:0] REG_PRIM_COUNT = 12'h018;
  localparam logic [11:0] REG_ENTRY_COUNT = 12'h01C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h020;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h024;
  localparam logic [11:0] REG_HEAD = 12'h400;
  localparam logic [11:0] REG_TAIL = 12'h800;

  // status and interrupt bits
  localparam int STATUS_ARMED = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_DONE = 2;
  localparam int STATUS_OVERFLOW = 3;
  localparam int STATUS_L2_ERROR = 4;
  localparam int STATUS_CORE_RESET = 5;
  localparam int IRQ_DONE = 0;
  localparam int IRQ_OVERFLOW = 1;
  localparam int IRQ_L2_ERROR = 2;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // bin geometry
  function automatic int bin_x(int bin);
    return bin % 16;
  endfunction

  function automatic int bin_y(int bin);
    return bin / 16;
  endfunction

  function automatic int bin_of(int x, int y);
    return 16 * y + x;
  endfunction

  function automatic int bank_of(int bin);
    return bin_x(bin) % 4 + 4 * (bin_y(bin) % 2);
  endfunction

  function automatic int bin_in_bank(int bin);
    return 4 * (bin_y(bin) / 2) + bin_x(bin) / 4;
  endfunction

  function automatic int start_slot(int bin);
    return (bin_y(bin) / 2 + 2 * (bin_x(bin) / 4)) % SLOTS;
  endfunction

  // descriptor fields
  function automatic logic [43:0] pack_box(int x_min, int y_min, int x_max, int y_max);
    return {11'(y_max), 11'(x_max), 11'(y_min), 11'(x_min)};
  endfunction

  function automatic logic [127:0] pack_descriptor(int prim, logic [43:0] box0, logic [43:0] box1,
                                                    logic [15:0] mask, bit visible0, bit visible1);
    return {visible1, visible0, mask, box1, box0, 22'(prim)};
  endfunction

  function automatic bit is_contiguous(logic [15:0] mask);
    logic [16:0] shifted;
    if (mask == 0) begin
      return 1;
    end
    shifted = {1'b0, mask};
    while (!shifted[0]) begin
      shifted = shifted >> 1;
    end
    return ((shifted + 17'd1) & shifted) == 0;
  endfunction

  function automatic int lowest_layer(logic [15:0] mask);
    for (int layer = 0; layer < 16; layer++) begin
      if (mask[layer]) begin
        return layer;
      end
    end
    return 0;
  endfunction

  function automatic int highest_layer(logic [15:0] mask);
    for (int layer = 15; layer >= 0; layer--) begin
      if (mask[layer]) begin
        return layer;
      end
    end
    return 0;
  endfunction

  function automatic logic [31:0] view_entry(int kind, int first_layer, int last_layer, int prim);
    return {2'(kind), 4'(first_layer), 4'(last_layer), 22'(prim)};
  endfunction

  // a first chunk holds 255 entries less its start slot, every later one 255
  function automatic int chunks_of(int count, int slot);
    int first_capacity;
    if (count == 0) begin
      return 0;
    end
    first_capacity = 255 - slot;
    if (count < first_capacity) begin
      return 1;
    end
    return 2 + (count - first_capacity) / 255;
  endfunction

  function automatic int blocks_of(int count, int slot);
    int fill;
    int block_in_chunk;
    int blocks;
    if (count == 0) begin
      return 0;
    end
    fill = slot;
    block_in_chunk = 0;
    blocks = 1;
    for (int entry = 0; entry < count; entry++) begin
      fill++;
      if (block_in_chunk == 31 && fill == 7) begin
        blocks++;
        block_in_chunk = 0;
        fill = 0;
      end else if (fill == SLOTS) begin
        blocks++;
        block_in_chunk++;
        fill = 0;
      end
    end
    return blocks;
  endfunction

  // expected bin lists of one frame
  class frame_model;
    logic [31:0] list [BINS][$];
    int prims;
    int entries;
    int scattered_prims;
    int coincident_prims;
    int split_prims;
    int empty_prims;

    function new();
      clear();
    endfunction

    function void clear();
      for (int bin = 0; bin < BINS; bin++) begin
        list[bin].delete();
      end
      prims = 0;
      entries = 0;
      scattered_prims = 0;
      coincident_prims = 0;
      split_prims = 0;
      empty_prims = 0;
    endfunction

    function void append(int bin, logic [31:0] entry);
      list[bin].push_back(entry);
      entries++;
    endfunction

    function void add(logic [127:0] descriptor);
      int prim;
      logic [15:0] mask;
      logic [43:0] box;
      bit yields [2];
      int x0 [2];
      int y0 [2];
      int x1 [2];
      int y1 [2];
      int columns [2];
      int rows [2];
      int first_cycle [2];
      bit scattered;
      bit coincide;
      int first_layer;
      int last_layer;
      int views;

      prims++;
      prim = int'(descriptor[21:0]);
      mask = descriptor[125:110];
      for (int view = 0; view < 2; view++) begin
        int x_min;
        int y_min;
        int x_max;
        int y_max;
        box = view == 0 ? descriptor[65:22] : descriptor[109:66];
        x_min = int'(box[10:0]);
        y_min = int'(box[21:11]);
        x_max = int'(box[32:22]);
        y_max = int'(box[43:33]);
        yields[view] = descriptor[126 + view] && x_min <= x_max && y_min <= y_max && mask != 0;
        x0[view] = x_min >> 7;
        y0[view] = y_min >> 7;
        x1[view] = x_max >> 7;
        y1[view] = y_max >> 7;
        columns[view] = (x1[view] - x0[view] + 4) / 4;
        rows[view] = (y1[view] - y0[view] + 2) / 2;
      end
      if (!yields[0] && !yields[1]) begin
        empty_prims++;
        return;
      end

      scattered = !is_contiguous(mask);
      first_layer = scattered ? 0 : lowest_layer(mask);
      last_layer = scattered ? 15 : highest_layer(mask);
      coincide = yields[0] && yields[1] && x0[0] == x0[1] && y0[0] == y0[1] && x1[0] == x1[1] && y1[0] == y1[1];
      if (scattered) begin
        scattered_prims++;
      end
      if (coincide) begin
        coincident_prims++;
      end else if (yields[0] && yields[1]) begin
        split_prims++;
      end

      // walker cycle of each view's first window
      first_cycle[0] = 0;
      first_cycle[1] = scattered && !coincide && yields[0] ? columns[0] * rows[0] : 0;
      views = coincide ? 1 : 2;

      for (int bin = 0; bin < BINS; bin++) begin
        int x;
        int y;
        int cycle [2];
        bit covers [2];
        int order [2];
        x = bin_x(bin);
        y = bin_y(bin);
        for (int view = 0; view < views; view++) begin
          covers[view] = yields[view] && x >= x0[view] && x <= x1[view] && y >= y0[view] && y <= y1[view];
          cycle[view] = first_cycle[view] + ((y - y0[view]) / 2) * columns[view] + (x - x0[view]) / 4;
        end
        if (views == 1) begin
          covers[1] = 0;
          cycle[1] = 0;
        end
        // view 0 first in a shared cycle, otherwise walk order
        order[0] = 0;
        order[1] = 1;
        if (covers[0] && covers[1] && cycle[1] < cycle[0]) begin
          order[0] = 1;
          order[1] = 0;
        end
        for (int position = 0; position < 2; position++) begin
          int view;
          int kind;
          view = order[position];
          if (covers[view]) begin
            kind = coincide ? 3 : view + 1;
            if (scattered) begin
              append(bin, ENTRY_ESCAPE | 32'(mask));
            end
            append(bin, view_entry(kind, first_layer, last_layer, prim));
          end
        end
      end
    endfunction

    function int count(int bin);
      return list[bin].size();
    endfunction

    function int chunks();
      int total;
      total = 0;
      for (int bin = 0; bin < BINS; bin++) begin
        total += chunks_of(list[bin].size(), start_slot(bin));
      end
      return total;
    endfunction

    function int blocks();
      int total;
      total = 0;
      for (int bin = 0; bin < BINS; bin++) begin
        total += blocks_of(list[bin].size(), start_slot(bin));
      end
      return total;
    endfunction

    // every L2 write of a frame: the list blocks and the head table
    function int writes();
      return blocks() + HEAD_TABLE_BLOCKS;
    endfunction

    function int bins_used();
      int total;
      total = 0;
      for (int bin = 0; bin < BINS; bin++) begin
        total += list[bin].size() > 0 ? 1 : 0;
      end
      return total;
    endfunction
  endclass

  // control registers as the host sees them
  class register_model;
    logic [31:0] list_base_low;
    logic [31:0] list_base_high;
    logic [31:0] list_limit;
    logic [31:0] irq_enable;
    logic [31:0] irq_status;

    function new();
      reset();
    endfunction

    function void reset();
      list_base_low = 0;
      list_base_high = 0;
      list_limit = 0;
      irq_enable = 0;
      irq_status = 0;
    endfunction

    static function logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe, logic [31:0] field);
      logic [31:0] result;
      result = old;
      for (int lane = 0; lane < 4; lane++) begin
        if (strobe[lane]) begin
          result[8 * lane +: 8] = data[8 * lane +: 8];
        end
      end
      return result & field;
    endfunction

    function void write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      case (address)
        REG_LIST_BASE_LO: list_base_low = merge(list_base_low, data, strobe, 32'hFFFF_FC00);
        REG_LIST_BASE_HI: list_base_high = merge(list_base_high, data, strobe, 32'h0000_00FF);
        REG_LIST_LIMIT: list_limit = merge(list_limit, data, strobe, 32'h07FF_FFFF);
        REG_IRQ_ENABLE: irq_enable = merge(irq_enable, data, strobe, 32'h0000_0007);
        REG_IRQ_STATUS: begin
          if (strobe[0]) begin
            irq_status = irq_status & ~(data & 32'h7);
          end
        end
        default: begin
        end
      endcase
    endfunction

    // registers whose value the host alone decides
    static function bit stored(logic [11:0] address);
      return address == REG_LIST_BASE_LO || address == REG_LIST_BASE_HI || address == REG_LIST_LIMIT
          || address == REG_IRQ_ENABLE;
    endfunction

    // addresses that read zero and ignore writes
    static function bit unmapped(logic [11:0] address);
      return address[11:2] > REG_IRQ_STATUS[11:2] && address < REG_HEAD || address >= 12'hC00;
    endfunction

    function logic [31:0] read(logic [11:0] address);
      case (address)
        REG_LIST_BASE_LO: return list_base_low;
        REG_LIST_BASE_HI: return list_base_high;
        REG_LIST_LIMIT: return list_limit;
        REG_IRQ_ENABLE: return irq_enable;
        REG_IRQ_STATUS: return irq_status;
        default: return 0;
      endcase
    endfunction

    function logic [39:0] list_base();
      return {list_base_high[7:0], list_base_low[31:10], 10'b0};
    endfunction

    function void raise(int index);
      irq_status[index] = 1'b1;
    endfunction

    function bit irq_line();
      return |(irq_status & irq_enable);
    endfunction
  endclass

  // L2 as the bench's slave holds it, and the walk of every bin's chain from the head table
  class list_checker;
    logic [255:0] memory [longint unsigned];
    int written [longint unsigned];
    longint unsigned frame_writes [$];
    int frame;
    longint unsigned base_key;
    logic [31:0] head_seen [BINS];
    logic [31:0] tail_expected [BINS];
    string problems [$];
    int escapes_across_link;
    int escapes_across_block;
    int final_partial_31;
    int final_empty_31;
    int final_after_link;
    int final_all_end;
    int links;

    function new();
      frame = 0;
      base_key = 0;
      for (int bin = 0; bin < BINS; bin++) begin
        head_seen[bin] = NO_BLOCK;
        tail_expected[bin] = NO_BLOCK;
      end
      begin_frame(0, 0);
    endfunction

    function void begin_frame(int number, logic [39:0] list_base);
      frame = number;
      base_key = longint'(list_base) >> 5;
      frame_writes.delete();
      problems.delete();
      escapes_across_link = 0;
      escapes_across_block = 0;
      final_partial_31 = 0;
      final_empty_31 = 0;
      final_after_link = 0;
      final_all_end = 0;
      links = 0;
    endfunction

    function bit written_now(longint unsigned key);
      return written.exists(key) && written[key] == frame;
    endfunction

    // 0 when the block was written before in this frame
    function bit store(logic [39:0] address, logic [255:0] data);
      longint unsigned key;
      bit fresh;
      key = longint'(address) >> 5;
      fresh = !written_now(key);
      memory[key] = data;
      written[key] = frame;
      frame_writes.push_back(key);
      return fresh;
    endfunction

    function void complain(string text);
      if (problems.size() < 40) begin
        problems.push_back(text);
      end
    endfunction

    function void walk(frame_model model, int writes_seen);
      int visited [longint unsigned];
      int chunk_owner [longint unsigned];
      int order [longint unsigned];
      int chunks_expected;
      int last_list_write;
      int first_head_write;
      chunks_expected = model.chunks();
      foreach (frame_writes[write]) begin
        order[frame_writes[write]] = write;
      end
      last_list_write = -1;
      first_head_write = frame_writes.size();

      // head table in chunk 0
      for (int block = 0; block < HEAD_TABLE_BLOCKS; block++) begin
        if (!written_now(base_key + block)) begin
          complain($sformatf("head table block %0d was not written", block));
          for (int slot = 0; slot < SLOTS; slot++) begin
            head_seen[SLOTS * block + slot] = NO_BLOCK;
          end
          continue;
        end
        for (int slot = 0; slot < SLOTS; slot++) begin
          head_seen[SLOTS * block + slot] = memory[base_key + block][32 * slot +: 32];
        end
        if (order[base_key + block] < first_head_write) begin
          first_head_write = order[base_key + block];
        end
      end

      for (int bin = 0; bin < BINS; bin++) begin
        int count;
        int position;
        int slot_start;
        longint unsigned index;
        bit first;
        bit broken;
        bit ended;
        int previous_write;
        count = model.count(bin);
        slot_start = start_slot(bin);
        tail_expected[bin] = NO_BLOCK;
        if (count == 0) begin
          if (head_seen[bin] != NO_BLOCK) begin
            complain($sformatf("bin %0d has no entries, but its head is %h", bin, head_seen[bin]));
          end
          continue;
        end
        index = head_seen[bin];
        if (head_seen[bin] == NO_BLOCK || index % BLOCKS_PER_CHUNK != 0 || index / BLOCKS_PER_CHUNK < 1
            || index / BLOCKS_PER_CHUNK > chunks_expected) begin
          complain($sformatf("bin %0d with %0d entries has head %h, not block 0 of a chunk 1 to %0d", bin, count,
                             head_seen[bin], chunks_expected));
          continue;
        end
        position = 0;
        first = 1;
        broken = 0;
        ended = 0;
        previous_write = -1;
        while (!ended && !broken) begin
          longint unsigned key;
          longint unsigned chunk;
          logic [255:0] block;
          int in_block;
          bit link;
          longint unsigned next_chunk;
          key = base_key + index;
          chunk = index / BLOCKS_PER_CHUNK;
          if (!written_now(key)) begin
            complain($sformatf("bin %0d: block %0d (after entry %0d of %0d) was not written in this frame", bin, index,
                               position, count));
            broken = 1;
            break;
          end
          if (visited.exists(key)) begin
            complain($sformatf("bin %0d: block %0d is reached twice", bin, index));
            broken = 1;
            break;
          end
          visited[key] = bin;
          if (order[key] < previous_write) begin
            complain($sformatf("bin %0d: block %0d was written before the block ahead of it in the list", bin, index));
          end
          previous_write = order[key];
          if (order[key] > last_list_write) begin
            last_list_write = order[key];
          end
          if (chunk < 1 || chunk > chunks_expected) begin
            complain($sformatf("bin %0d: block %0d lies in chunk %0d, outside 1 to %0d", bin, index, chunk,
                               chunks_expected));
          end
          if (chunk_owner.exists(chunk) && chunk_owner[chunk] != bin) begin
            complain($sformatf("chunk %0d is used by bins %0d and %0d", chunk, chunk_owner[chunk], bin));
          end
          chunk_owner[chunk] = bin;
          block = memory[key];
          in_block = 0;
          link = 0;
          next_chunk = 0;
          for (int slot = 0; slot < SLOTS && !broken; slot++) begin
            logic [31:0] entry;
            entry = block[32 * slot +: 32];
            if (first && slot < slot_start) begin
              if (entry != ENTRY_PAD) begin
                complain($sformatf("bin %0d: block %0d slot %0d below start slot %0d holds %h, expected PAD", bin, index,
                                   slot, slot_start, entry));
                broken = 1;
              end
            end else if (index % BLOCKS_PER_CHUNK == 31 && slot == 7) begin
              if (in_block == 7) begin
                if (entry[31:27] != 5'b00100) begin
                  complain($sformatf("bin %0d: block %0d slot 7 holds %h after seven entries, expected LINK", bin, index,
                                     entry));
                  broken = 1;
                end else begin
                  link = 1;
                  next_chunk = entry[26:0];
                  links++;
                  if (block[32 * 6 + 28 +: 4] == 4'b0001) begin
                    escapes_across_link++;
                  end
                end
              end else begin
                if (entry != ENTRY_END) begin
                  complain($sformatf("bin %0d: final block %0d slot 7 holds %h, expected END", bin, index, entry));
                  broken = 1;
                end
                ended = 1;
              end
            end else if (ended || position >= count) begin
              if (entry != ENTRY_END) begin
                complain($sformatf("bin %0d: block %0d slot %0d holds %h after its %0d entries, expected END", bin,
                                   index, slot, entry, count));
                broken = 1;
              end
              ended = 1;
            end else begin
              if (entry != model.list[bin][position]) begin
                complain($sformatf("bin %0d: block %0d slot %0d holds %h, expected entry %0d of %0d, %h", bin, index,
                                   slot, entry, position, count, model.list[bin][position]));
                broken = 1;
              end
              if (slot == 7 && entry[31:28] == 4'b0001) begin
                escapes_across_block++;
              end
              position++;
              in_block++;
            end
          end
          if (ended && in_block == 0) begin
            final_all_end++;
            if (index % BLOCKS_PER_CHUNK == 0 && !first) begin
              final_after_link++;
            end
          end
          if (ended && index % BLOCKS_PER_CHUNK == 31) begin
            if (in_block == 0) begin
              final_empty_31++;
            end else begin
              final_partial_31++;
            end
          end
          first = 0;
          if (broken) begin
            break;
          end
          if (ended) begin
            tail_expected[bin] = 32'(index + 1);
          end else if (link) begin
            if (next_chunk < 1 || next_chunk > chunks_expected) begin
              complain($sformatf("bin %0d: LINK in block %0d names chunk %0d, outside 1 to %0d", bin, index, next_chunk,
                                 chunks_expected));
              broken = 1;
            end
            index = next_chunk * BLOCKS_PER_CHUNK;
          end else begin
            index++;
          end
        end
        if (!broken && position != count) begin
          complain($sformatf("bin %0d: the list holds %0d entries, expected %0d", bin, position, count));
        end
      end

      // every chunk of one bin, every write in a list
      for (int chunk = 1; chunk <= chunks_expected; chunk++) begin
        if (!chunk_owner.exists(chunk)) begin
          complain($sformatf("chunk %0d of %0d belongs to no bin", chunk, chunks_expected));
        end
      end
      foreach (frame_writes[write]) begin
        longint unsigned key;
        key = frame_writes[write];
        if (key - base_key >= HEAD_TABLE_BLOCKS && !visited.exists(key)) begin
          complain($sformatf("L2 write to block %0d belongs to no list", key - base_key));
        end
      end
      if (last_list_write > first_head_write) begin
        complain($sformatf("the head table was written from write %0d on, ahead of list write %0d", first_head_write,
                           last_list_write));
      end
      if (writes_seen != model.writes()) begin
        complain($sformatf("%0d L2 writes in the frame, expected %0d", writes_seen, model.writes()));
      end
    endfunction
  endclass

  // expected STATUS of an idle core after a frame
  function automatic logic [31:0] status_after_frame(bit l2_error);
    logic [31:0] status;
    status = 0;
    status[STATUS_DONE] = 1'b1;
    status[STATUS_L2_ERROR] = l2_error;
    return status;
  endfunction

endpackage
