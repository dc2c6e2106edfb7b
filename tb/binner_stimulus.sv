package binner_stimulus;

  import binner_model::*;

  class stimulus;
    longint unsigned state;
    int prim;

    function new(longint unsigned seed);
      state = seed == 0 ? 64'h9E37_79B9_7F4A_7C15 : seed;
      prim = 0;
      for (int warm = 0; warm < 8; warm++) begin
        void'(next());
      end
    endfunction

    // xorshift64*
    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function int new_prim();
      prim = (prim + 1) % (1 << 22);
      return prim;
    endfunction

    function logic [39:0] random_base();
      logic [39:0] base;
      base = {8'(below(224)), next()};
      base[9:0] = 0;
      return base;
    endfunction

    // pixel box anywhere inside the bin range
    function logic [43:0] random_box(int x0, int y0, int x1, int y1);
      int x_min;
      int x_max;
      int y_min;
      int y_max;
      int swap;
      x_min = 128 * x0 + below(128);
      x_max = 128 * x1 + below(128);
      y_min = 128 * y0 + below(128);
      y_max = 128 * y1 + below(128);
      if (x_min > x_max) begin
        swap = x_min;
        x_min = x_max;
        x_max = swap;
      end
      if (y_min > y_max) begin
        swap = y_min;
        y_min = y_max;
        y_max = swap;
      end
      return pack_box(x_min, y_min, x_max, y_max);
    endfunction

    function logic [43:0] junk_box();
      return {12'(next()), next()};
    endfunction

    // a minimum one pixel above its maximum
    function logic [43:0] empty_box();
      int x;
      int y;
      x = 1 + below(2047);
      y = below(2048);
      return chance(50) ? pack_box(x, y, x - 1, y) : pack_box(y, x, y, x - 1);
    endfunction

    function logic [15:0] contiguous_mask();
      int first;
      int last;
      logic [15:0] mask;
      first = below(16);
      last = first + below(16 - first);
      mask = 0;
      for (int layer = first; layer <= last; layer++) begin
        mask[layer] = 1'b1;
      end
      return mask;
    endfunction

    function logic [15:0] scattered_mask();
      logic [15:0] mask;
      do begin
        mask = 16'(next());
        if (chance(50)) begin
          mask = mask & 16'(next());
        end
      end while (mask == 0 || is_contiguous(mask));
      return mask;
    endfunction

    function logic [15:0] any_mask();
      int pick;
      pick = below(100);
      if (pick < 60) begin
        return contiguous_mask();
      end
      if (pick < 88) begin
        return scattered_mask();
      end
      if (pick < 96) begin
        return 16'hFFFF;
      end
      return 16'h1 << below(16);
    endfunction

    // mode 0 view 0 alone, 1 view 1 alone, 2 both views on the same bins
    function logic [127:0] make_prim(int mode, int x0, int y0, int x1, int y1, logic [15:0] mask);
      case (mode)
        0: return pack_descriptor(new_prim(), random_box(x0, y0, x1, y1), junk_box(), mask, 1, 0);
        1: return pack_descriptor(new_prim(), junk_box(), random_box(x0, y0, x1, y1), mask, 0, 1);
        default: return pack_descriptor(new_prim(), random_box(x0, y0, x1, y1), random_box(x0, y0, x1, y1), mask, 1, 1);
      endcase
    endfunction

    function logic [127:0] make_pair(int ax0, int ay0, int ax1, int ay1, int bx0, int by0, int bx1, int by1,
                                     logic [15:0] mask);
      return pack_descriptor(new_prim(), random_box(ax0, ay0, ax1, ay1), random_box(bx0, by0, bx1, by1), mask, 1, 1);
    endfunction

    function logic [127:0] single_bin_prim(int bin, logic [15:0] mask);
      return make_prim(below(3), bin_x(bin), bin_y(bin), bin_x(bin), bin_y(bin), mask);
    endfunction

    function logic [127:0] zero_mask_prim();
      return pack_descriptor(new_prim(), random_box(0, 0, 15, 15), random_box(0, 0, 15, 15), 16'h0, 1, 1);
    endfunction

    // one to eight entries and at most one a bank, from a rectangle within a 4x2 window or two rows of opposite parity
    function logic [127:0] spread_prim(int entries);
      int width;
      int height;
      int x;
      int y;
      if (entries == 5 || entries == 7 || entries >= 2 && chance(25)) begin
        int low;
        int high;
        int first_width;
        int second_width;
        int first_row;
        int second_row;
        int first_x;
        int second_x;
        low = entries - 4 > 1 ? entries - 4 : 1;
        high = entries - 1 < 4 ? entries - 1 : 4;
        first_width = low + below(high - low + 1);
        second_width = entries - first_width;
        first_row = below(16);
        second_row = 2 * below(8) + 1 - first_row % 2;
        first_x = below(17 - first_width);
        second_x = below(17 - second_width);
        if (chance(50)) begin
          return make_pair(first_x, first_row, first_x + first_width - 1, first_row, second_x, second_row,
                           second_x + second_width - 1, second_row, contiguous_mask());
        end
        return make_pair(second_x, second_row, second_x + second_width - 1, second_row, first_x, first_row,
                         first_x + first_width - 1, first_row, contiguous_mask());
      end
      case (entries)
        1: begin
          width = 1;
          height = 1;
        end
        2: begin
          width = chance(50) ? 2 : 1;
          height = 3 - width;
        end
        3: begin
          width = 3;
          height = 1;
        end
        4: begin
          width = chance(50) ? 4 : 2;
          height = width == 4 ? 1 : 2;
        end
        6: begin
          width = 3;
          height = 2;
        end
        default: begin
          width = 4;
          height = 2;
        end
      endcase
      x = below(17 - width);
      y = below(17 - height);
      return make_prim(below(3), x, y, x + width - 1, y + height - 1, contiguous_mask());
    endfunction

    // boxes of every size, with every relation between the views
    function logic [127:0] varied_prim(int large_percent);
      int width;
      int height;
      int x;
      int y;
      int relation;
      logic [15:0] mask;
      int pick;
      pick = below(100);
      if (pick < large_percent / 4) begin
        width = 16;
        height = 16;
      end else if (pick < large_percent) begin
        width = 1 + below(16);
        height = 1 + below(16);
      end else if (pick < large_percent + 30) begin
        width = 1 + below(8);
        height = 1 + below(8);
      end else begin
        width = 1 + below(4);
        height = 1 + below(2);
      end
      x = below(17 - width);
      y = below(17 - height);
      mask = any_mask();
      relation = below(100);
      if (relation < 30) begin
        return make_prim(2, x, y, x + width - 1, y + height - 1, mask);
      end
      if (relation < 45) begin
        return make_prim(0, x, y, x + width - 1, y + height - 1, mask);
      end
      if (relation < 58) begin
        return make_prim(1, x, y, x + width - 1, y + height - 1, mask);
      end
      if (relation < 88) begin
        int other_x;
        int other_y;
        int other_width;
        int other_height;
        other_width = chance(50) ? width : 1 + below(16);
        other_height = chance(50) ? height : 1 + below(16);
        other_x = below(17 - other_width);
        other_y = below(17 - other_height);
        if (chance(50)) begin
          other_x = x + below(3) - 1;
          other_x = other_x < 0 ? 0 : other_x > 16 - other_width ? 16 - other_width : other_x;
        end
        return make_pair(x, y, x + width - 1, y + height - 1, other_x, other_y, other_x + other_width - 1,
                         other_y + other_height - 1, mask);
      end
      if (relation < 94) begin
        if (chance(50)) begin
          return pack_descriptor(new_prim(), empty_box(), random_box(x, y, x + width - 1, y + height - 1), mask, 1, 1);
        end
        return pack_descriptor(new_prim(), random_box(x, y, x + width - 1, y + height - 1), empty_box(), mask, 1, 1);
      end
      if (relation < 97) begin
        return pack_descriptor(new_prim(), random_box(x, y, x + width - 1, y + height - 1),
                               random_box(x, y, x + width - 1, y + height - 1), mask, 0, 0);
      end
      return pack_descriptor(new_prim(), random_box(x, y, x + width - 1, y + height - 1),
                             random_box(x, y, x + width - 1, y + height - 1), 16'h0, 1, 1);
    endfunction

    // a primitive that leaves one bin untouched
    function logic [127:0] varied_prim_avoiding(int large_percent, int bin);
      logic [127:0] descriptor;
      frame_model probe;
      probe = new();
      do begin
        descriptor = varied_prim(large_percent);
        probe.clear();
        probe.add(descriptor);
      end while (probe.count(bin) != 0);
      return descriptor;
    endfunction
  endclass

endpackage
