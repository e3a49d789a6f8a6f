package cfl_model;

  import cfl_pkg::*;

  typedef struct {
    longint x;
    longint y;
    logic [1:0] source;
    bit closure;
  } vertex_t;

  typedef struct {
    longint x[4];
    longint y[4];
    longint w[4];
    int level;
  } piece_t;

  localparam longint GRID_MAX = (longint'(1) <<< (GRID_BITS - 1)) - 1;
  localparam longint GRID_MIN = -(longint'(1) <<< (GRID_BITS - 1));
  localparam longint WEIGHT_ONE = longint'(1) <<< WEIGHT_FRACTION;

  // Arrays of queues are sized for the eight slots of the port, also with six contexts, because Verilator
  // 5.046 mixes up the queues of an array whose size is not a power of two.
  localparam int SLOTS = 8;

  // ARITHMETIC

  function automatic longint wrap(longint value);
    logic [VALUE_BITS-1:0] low;
    low = value[VALUE_BITS-1:0];
    return longint'($signed(low));
  endfunction

  // Division by 2^shift, rounded to nearest with ties to even, symmetric in sign
  function automatic longint round_shift(longint value, int shift);
    longint magnitude;
    longint quotient;
    longint remainder;
    longint half;
    magnitude = value < 0 ? -value : value;
    quotient = magnitude >>> shift;
    remainder = magnitude - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    return value < 0 ? -quotient : quotient;
  endfunction

  function automatic longint round_divide(longint value, longint divisor);
    longint magnitude;
    longint quotient;
    longint remainder;
    magnitude = value < 0 ? -value : value;
    quotient = magnitude / divisor;
    remainder = magnitude - quotient * divisor;
    if (2 * remainder > divisor || (2 * remainder == divisor && quotient[0]))
      quotient = quotient + 1;
    return value < 0 ? -quotient : quotient;
  endfunction

  function automatic longint clamp_grid(longint value);
    if (value > GRID_MAX)
      return GRID_MAX;
    if (value < GRID_MIN)
      return GRID_MIN;
    return value;
  endfunction

  function automatic longint absolute(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic longint orient(vertex_t p, vertex_t q, vertex_t r);
    return (q.x - p.x) * (r.y - p.y) - (q.y - p.y) * (r.x - p.x);
  endfunction

  function automatic int sign(longint value);
    return value > 0 ? 1 : (value < 0 ? -1 : 0);
  endfunction

  function automatic bit same_place(vertex_t a, vertex_t b);
    return a.x == b.x && a.y == b.y;
  endfunction

  // Edge c-v crosses edge a-b away from their end points
  function automatic bit crosses(vertex_t a, vertex_t b, vertex_t c, vertex_t v);
    int side_c;
    int side_v;
    int side_a;
    int side_b;
    side_c = sign(orient(a, b, c));
    side_v = sign(orient(a, b, v));
    side_a = sign(orient(c, v, a));
    side_b = sign(orient(c, v, b));
    return side_c != 0 && side_v != 0 && side_c != side_v
        && side_a != 0 && side_b != 0 && side_a != side_b;
  endfunction

  function automatic longint field(logic [RECORD_BITS-1:0] record, int index);
    return wrap(longint'(record[VALUE_BITS*index +: VALUE_BITS]));
  endfunction

  function automatic logic [VERTEX_BITS-1:0] vertex_word(int slot, vertex_t v, bit first, bit last);
    logic [VERTEX_BITS-1:0] word;
    word = '0;
    word[23:0] = v.x[23:0];
    word[47:24] = v.y[23:0];
    word[50:48] = slot[2:0];
    word[51] = first;
    word[52] = last;
    word[54:53] = v.source;
    word[55] = v.closure;
    return word;
  endfunction

  // MODEL

  class flattener;

    logic [VERTEX_BITS-1:0] expected[SLOTS][$];     // final vertices, oldest first
    vertex_t window[SLOTS][$];
    vertex_t start_point[CONTEXTS];
    bit contour_open[CONTEXTS];

    int unsigned loops;
    bit loop_flag;                                   // STATUS[11], sticky
    int unsigned closure_errors;
    int unsigned stack_errors;
    int unsigned slot_errors;
    longint vertices_sent = 0;                       // less those a core reset drops

    // Figures of the last segment
    int unsigned steps;
    int unsigned start_steps;
    int unsigned chords;
    int unsigned deepest;
    int unsigned most_entries;

    function new();
      reset_core();
      clear_counts();
    endfunction

    function void reset_core();
      for (int slot = 0; slot < CONTEXTS; slot++) begin
        vertices_sent -= expected[slot].size();
        expected[slot].delete();
        window[slot].delete();
        contour_open[slot] = 0;
      end
    endfunction

    // on a cfg reset or a write of 1 to STATUS[11]
    function void clear_loop_flag();
      loop_flag = 0;
    endfunction

    function void clear_counts();
      loops = 0;
      closure_errors = 0;
      stack_errors = 0;
      slot_errors = 0;
    endfunction

    // Divide and snap, then repair
    function void send_point(int slot, longint x, longint y, longint weight, longint offset_x,
                             longint offset_y, logic [1:0] source, bit last);
      vertex_t v;
      v.x = clamp_grid(round_divide(x <<< 20, weight) + offset_x);
      v.y = clamp_grid(round_divide(y <<< 20, weight) + offset_y);
      v.source = source;
      v.closure = 0;
      arrive(slot, v, last);
    endfunction

    function void finish_vertex(int slot, vertex_t v, bit last);
      vertices_sent++;
      expected[slot].push_back(vertex_word(slot, v, v.source == SOURCE_START, last));
    endfunction

    function void arrive(int slot, vertex_t v, bit last);
      int size;
      size = window[slot].size();

      if (v.source == SOURCE_START) begin
        window[slot].delete();
        window[slot].push_back(v);
        start_point[slot] = v;
      end
      else if (size >= 1 && same_place(v, window[slot][size-1])) begin
      end
      else if (size >= 2 && same_place(v, window[slot][size-2])) begin
        void'(window[slot].pop_back());
      end
      else if (size == 3 && crosses(window[slot][0], window[slot][1], window[slot][2], v)) begin
        void'(window[slot].pop_back());
        void'(window[slot].pop_back());
        window[slot].push_back(v);
        loops++;
        loop_flag = 1;
      end
      else begin
        if (size == 3)
          finish_vertex(slot, window[slot].pop_front(), 0);
        window[slot].push_back(v);
      end

      if (last)
        close_contour(slot);
    endfunction

    function void close_contour(int slot);
      int size;
      size = window[slot].size();
      if (size > 1 && same_place(window[slot][size-1], start_point[slot])) begin
        void'(window[slot].pop_back());
      end
      else begin
        closure_errors++;
        window[slot][size-1].closure = 1;
      end
      while (window[slot].size() > 0) begin
        vertex_t v;
        v = window[slot].pop_front();
        finish_vertex(slot, v, window[slot].size() == 0);
      end
    endfunction

    function longint second_difference(piece_t piece, bit arc);
      longint largest;
      largest = absolute(piece.x[0] - 2 * piece.x[1] + piece.x[2]);
      largest = absolute(piece.y[0] - 2 * piece.y[1] + piece.y[2]) > largest
              ? absolute(piece.y[0] - 2 * piece.y[1] + piece.y[2]) : largest;
      if (!arc) begin
        largest = absolute(piece.x[1] - 2 * piece.x[2] + piece.x[3]) > largest
                ? absolute(piece.x[1] - 2 * piece.x[2] + piece.x[3]) : largest;
        largest = absolute(piece.y[1] - 2 * piece.y[2] + piece.y[3]) > largest
                ? absolute(piece.y[1] - 2 * piece.y[2] + piece.y[3]) : largest;
      end
      return largest;
    endfunction

    function void split_values(bit arc, longint value[4], output longint left[4], output longint right[4]);
      left = value;
      right = value;
      if (arc) begin
        left[1] = wrap(round_shift(value[0] + value[1], 1));
        left[2] = wrap(round_shift(value[0] + 2 * value[1] + value[2], 2));
        right[0] = left[2];
        right[1] = wrap(round_shift(value[1] + value[2], 1));
        right[2] = value[2];
      end
      else begin
        left[1] = wrap(round_shift(value[0] + value[1], 1));
        left[2] = wrap(round_shift(value[0] + 2 * value[1] + value[2], 2));
        left[3] = wrap(round_shift(value[0] + 3 * value[1] + 3 * value[2] + value[3], 3));
        right[0] = left[3];
        right[1] = wrap(round_shift(value[1] + 2 * value[2] + value[3], 2));
        right[2] = wrap(round_shift(value[2] + value[3], 1));
        right[3] = value[3];
      end
    endfunction

    // One record through ingest, the subdivide loop, divide and snap and repair.
    // Returns the steps that count towards the step rate.
    function int unsigned segment(logic [RECORD_BITS-1:0] record, logic [TOLERANCE_BITS-1:0] tolerance,
                                  logic [LEVEL_BITS-1:0] depth_limit);
      int slot;
      bit last;
      bit arc;
      bit start_pending;
      longint weight;
      longint scaled_tolerance;
      longint offset_x;
      longint offset_y;
      longint value[9];
      int limit;
      int end_index;
      logic [1:0] source;
      piece_t piece;
      piece_t left;
      piece_t right;
      piece_t piece_stack[$];
      bit flat;
      bit emit;

      steps = 0;
      start_steps = 0;
      chords = 0;
      deepest = 0;
      most_entries = 0;

      slot = int'(record[254:252]);
      last = record[255];
      if (slot >= CONTEXTS) begin
        slot_errors++;
        return 0;
      end
      for (int i = 0; i < VALUES; i++)
        value[i] = field(record, i);
      arc = record[8*VALUE_BITS + 27];
      limit = int'(depth_limit) > MAX_LEVEL ? MAX_LEVEL : int'(depth_limit);
      start_pending = !contour_open[slot];
      contour_open[slot] = !last;

      // Load
      if (arc) begin
        weight = longint'(record[5*VALUE_BITS +: WEIGHT_BITS]);
        offset_x = round_shift(value[0] + value[6], 7);
        offset_y = round_shift(value[1] + value[7], 7);
        piece.x[0] = wrap(value[0] - 64 * offset_x);
        piece.y[0] = wrap(value[1] - 64 * offset_y);
        piece.x[1] = wrap(value[3] - round_shift(offset_x * weight, 20));
        piece.y[1] = wrap(value[4] - round_shift(offset_y * weight, 20));
        piece.x[2] = wrap(value[6] - 64 * offset_x);
        piece.y[2] = wrap(value[7] - 64 * offset_y);
        piece.w[0] = WEIGHT_ONE;
        piece.w[1] = weight;
        piece.w[2] = WEIGHT_ONE;
        piece.x[3] = 0;
        piece.y[3] = 0;
        piece.w[3] = 0;
        scaled_tolerance = longint'(tolerance);
        end_index = 2;
        source = SOURCE_ARC;
      end
      else begin
        weight = longint'(record[8*VALUE_BITS +: WEIGHT_BITS]);
        offset_x = 0;
        offset_y = 0;
        for (int i = 0; i < 4; i++) begin
          piece.x[i] = value[2*i];
          piece.y[i] = value[2*i+1];
          piece.w[i] = weight;
        end
        scaled_tolerance = (longint'(tolerance) * weight) >>> WEIGHT_FRACTION;
        end_index = 3;
        source = SOURCE_CUBIC;
      end
      piece.level = 0;

      // Subdivide
      forever begin
        flat = second_difference(piece, arc) <= scaled_tolerance;
        emit = flat || piece.level >= limit;
        if (!emit && piece_stack.size() == STACK_DEPTH) begin
          stack_errors++;
          emit = 1;
        end
        if (start_pending && emit) begin
          send_point(slot, piece.x[0], piece.y[0], piece.w[0], offset_x, offset_y, SOURCE_START, 0);
          start_pending = 0;
          start_steps++;
        end
        steps++;
        if (piece.level > deepest)
          deepest = piece.level;
        if (emit) begin
          chords++;
          send_point(slot, piece.x[end_index], piece.y[end_index], piece.w[end_index], offset_x, offset_y,
                     source, last && piece_stack.size() == 0);
          if (piece_stack.size() == 0)
            break;
          piece = piece_stack.pop_back();
        end
        else begin
          if (start_pending) begin
            send_point(slot, piece.x[0], piece.y[0], piece.w[0], offset_x, offset_y, SOURCE_START, 0);
            start_pending = 0;
          end
          split_values(arc, piece.x, left.x, right.x);
          split_values(arc, piece.y, left.y, right.y);
          if (arc)
            split_values(arc, piece.w, left.w, right.w);
          else begin
            left.w = piece.w;
            right.w = piece.w;
          end
          left.level = piece.level + 1;
          right.level = piece.level + 1;
          piece_stack.push_back(right);
          if (piece_stack.size() > most_entries)
            most_entries = piece_stack.size();
          piece = left;
        end
      end
      return steps;
    endfunction

  endclass

endpackage
