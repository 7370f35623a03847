// GEMV engine reference model

package gemv_model_pkg;

  localparam int CHANNELS = 256;
  localparam int ROWS = 256;
  localparam int SLOTS = 16;
  localparam int MAX_TOKENS = 8;

  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;
  localparam logic [15:0] BF16_NAN = 16'h7FC0;

  // FP16 fields

  function automatic bit fp16_is_nan(logic [15:0] x);
    return x[14:10] == 5'd31 && x[9:0] != 10'd0;
  endfunction

  function automatic bit fp16_is_inf(logic [15:0] x);
    return x[14:10] == 5'd31 && x[9:0] == 10'd0;
  endfunction

  // Interface revision: 0 for revision A, the RTL's, and 1 for revision B,
  // in which an element whose exponent field is 31 (infinity or NaN) is over
  // the threshold whatever THRESHOLD holds (Interface specification,
  // Revisions). The testbench sets it from +revision=B.
  bit revision_b = 1'b0;

  // Revision C adds opcode 0x04, read and clear, and keeps the rule of
  // revision B. The testbench sets both flags from +revision=C.
  bit revision_c = 1'b0;

  function automatic bit fp16_over(logic [15:0] x, logic [14:0] threshold);
    return x[14:0] > threshold || (revision_b && x[14:10] == 5'd31);
  endfunction

  // Subnormals and zero share the exponent of the smallest normal.
  function automatic int fp16_exponent(logic [15:0] x);
    return (x[14:10] == 5'd0) ? 1 : int'(x[14:10]);
  endfunction

  function automatic int fp16_significand(logic [15:0] x);
    return (x[14:10] == 5'd0) ? int'(x[9:0]) : int'(x[9:0]) + 1024;
  endfunction

  // Round to nearest even

  function automatic longint unsigned shift_round_even(longint unsigned value, int shift);
    longint unsigned kept;
    longint unsigned rest;
    longint unsigned half;
    if (shift <= 0)
      return value << (-shift);
    if (shift >= 64)
      return 0;
    kept = value >> shift;
    rest = value - (kept << shift);
    half = 64'd1 << (shift - 1);
    if (rest > half || (rest == half && kept[0]))
      kept = kept + 1;
    return kept;
  endfunction

  // Pack sign x value x 2^scale as binary32, rounded to nearest even.
  function automatic logic [31:0] fp32_pack(bit sign, longint unsigned value, int scale);
    int top;
    int shift;
    int exponent;
    longint unsigned significand;
    if (value == 0)
      return {sign, 31'd0};

    // find the leading one
    top = 63;
    while (!value[top])
      top--;

    // aim for a 24-bit significand, or the subnormal position
    shift = top - 23;
    exponent = scale + shift + 150;
    if (exponent < 1) begin
      shift = shift + (1 - exponent);
      exponent = 1;
    end
    significand = shift_round_even(value, shift);

    // rounding may carry into the next binade
    if (significand == (64'd1 << 24)) begin
      significand = significand >> 1;
      exponent++;
    end
    if (exponent >= 255)
      return {sign, 8'hFF, 23'd0};
    if (significand < (64'd1 << 23))
      return {sign, 8'd0, significand[22:0]};
    return {sign, exponent[7:0], significand[22:0]};
  endfunction

  // Exact FP16 x FP16 product as binary32
  function automatic logic [31:0] fp16_multiply(logic [15:0] a, logic [15:0] b);
    bit sign;
    longint unsigned product;
    sign = a[15] ^ b[15];
    if (fp16_is_nan(a) || fp16_is_nan(b))
      return FP32_NAN;
    if (fp16_is_inf(a) || fp16_is_inf(b)) begin
      if (a[14:0] == 15'd0 || b[14:0] == 15'd0)
        return FP32_NAN;
      return {sign, 8'hFF, 23'd0};
    end
    product = longint'(fp16_significand(a)) * longint'(fp16_significand(b));
    return fp32_pack(sign, product, fp16_exponent(a) + fp16_exponent(b) - 50);
  endfunction

  // binary32 addition, round to nearest even
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    bit a_nan;
    bit b_nan;
    bit a_inf;
    bit b_inf;
    logic [31:0] larger;
    logic [31:0] smaller;
    int larger_exponent;
    int smaller_exponent;
    int difference;
    longint unsigned larger_significand;
    longint unsigned smaller_significand;
    longint unsigned aligned;
    longint unsigned total;

    // infinities and NaN
    a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
    b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;
    a_inf = a[30:23] == 8'hFF && a[22:0] == 23'd0;
    b_inf = b[30:23] == 8'hFF && b[22:0] == 23'd0;
    if (a_nan || b_nan)
      return FP32_NAN;
    if (a_inf && b_inf)
      return (a[31] == b[31]) ? a : FP32_NAN;
    if (a_inf)
      return a;
    if (b_inf)
      return b;

    // zeros: only -0 + -0 keeps the minus sign
    if (a[30:0] == 31'd0 && b[30:0] == 31'd0)
      return {a[31] & b[31], 31'd0};
    if (a[30:0] == 31'd0)
      return b;
    if (b[30:0] == 31'd0)
      return a;

    // order by magnitude
    if (a[30:0] >= b[30:0]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end
    larger_exponent = (larger[30:23] == 8'd0) ? 1 : int'(larger[30:23]);
    smaller_exponent = (smaller[30:23] == 8'd0) ? 1 : int'(smaller[30:23]);
    larger_significand = {40'd0, larger[30:23] != 8'd0, larger[22:0]};
    smaller_significand = {40'd0, smaller[30:23] != 8'd0, smaller[22:0]};

    // align with 38 guard bits and a sticky bit
    larger_significand = larger_significand << 38;
    smaller_significand = smaller_significand << 38;
    difference = larger_exponent - smaller_exponent;
    if (difference >= 62) begin
      aligned = 64'd1;
    end else begin
      aligned = smaller_significand >> difference;
      if ((aligned << difference) != smaller_significand)
        aligned[0] = 1'b1;
    end

    // add or subtract the magnitudes
    if (larger[31] == smaller[31])
      total = larger_significand + aligned;
    else
      total = larger_significand - aligned;
    if (total == 0)
      return 32'd0;
    return fp32_pack(larger[31], total, larger_exponent - 150 - 38);
  endfunction

  // binary32 to bfloat16, round to nearest even
  function automatic logic [15:0] fp32_to_bf16(logic [31:0] x);
    logic [15:0] upper;
    logic [15:0] lower;
    if (x[30:23] == 8'hFF && x[22:0] != 23'd0)
      return BF16_NAN;
    upper = x[31:16];
    lower = x[15:0];
    if (lower > 16'h8000 || (lower == 16'h8000 && upper[0]))
      upper = upper + 1;
    return upper;
  endfunction

  // INT8 code of one element at the token's exponent
  function automatic int quantize(logic [15:0] x, int token_exponent);
    int shift;
    longint unsigned magnitude;
    shift = token_exponent - fp16_exponent(x) + 4;
    if (shift < 0)
      magnitude = 127;
    else
      magnitude = shift_round_even(longint'(fp16_significand(x)), shift);
    if (magnitude > 127)
      magnitude = 127;
    return x[15] ? -int'(magnitude) : int'(magnitude);
  endfunction

  // acc x 2^(E - 21) as binary32, exact
  function automatic logic [31:0] scale_sum(int sum, int token_exponent);
    if (sum == 0)
      return 32'd0;
    if (sum < 0)
      return fp32_pack(1'b1, longint'(-sum), token_exponent - 21);
    return fp32_pack(1'b0, longint'(sum), token_exponent - 21);
  endfunction

  // Merge of the two paths into one BF16 result
  function automatic logic [15:0] merge(int sum, int token_exponent, logic [31:0] fp_sum);
    return fp32_to_bf16(fp32_add(scale_sum(sum, token_exponent), fp_sum));
  endfunction

  // Conversions for stimulus and reports

  function automatic real power_of_two(int exponent);
    real value;
    value = 1.0;
    for (int i = 0; i < exponent; i++)
      value = value * 2.0;
    for (int i = 0; i > exponent; i--)
      value = value / 2.0;
    return value;
  endfunction

  function automatic real fp16_to_real(logic [15:0] x);
    real value;
    if (fp16_is_nan(x))
      return 0.0;
    if (fp16_is_inf(x))
      return x[15] ? -1.0e300 : 1.0e300;
    value = real'(fp16_significand(x)) * power_of_two(fp16_exponent(x) - 25);
    return x[15] ? -value : value;
  endfunction

  function automatic real bf16_to_real(logic [15:0] x);
    real value;
    if (x[14:7] == 8'hFF)
      return x[15] ? -1.0e300 : 1.0e300;
    if (x[14:7] == 8'd0)
      value = real'(x[6:0]) * power_of_two(-133);
    else
      value = real'({1'b1, x[6:0]}) * power_of_two(int'(x[14:7]) - 134);
    return x[15] ? -value : value;
  endfunction

  // Values beyond the FP16 range saturate to infinity.
  function automatic logic [15:0] real_to_fp16(real value);
    bit sign;
    real magnitude;
    int exponent;
    real scaled;
    longint unsigned significand;
    sign = value < 0.0;
    magnitude = sign ? -value : value;
    if (magnitude == 0.0)
      return {sign, 15'd0};

    // find the binade, at least the subnormal one
    exponent = 15;
    while (exponent > 1 && magnitude < power_of_two(exponent - 15))
      exponent--;
    while (exponent < 31 && magnitude >= power_of_two(exponent - 14))
      exponent++;
    if (exponent >= 31)
      return {sign, 5'd31, 10'd0};

    // round the significand to 11 bits
    scaled = magnitude * power_of_two(25 - exponent);
    significand = longint'($floor(scaled));
    if (scaled - $floor(scaled) > 0.5 || (scaled - $floor(scaled) == 0.5 && significand[0]))
      significand++;
    if (significand == 2048) begin
      significand = 1024;
      exponent++;
    end
    if (exponent >= 31)
      return {sign, 5'd31, 10'd0};
    if (significand < 1024)
      return {sign, 5'd0, significand[9:0]};
    return {sign, exponent[4:0], significand[9:0]};
  endfunction

  // One tile: stimulus, analysis and results

  class gemv_model_tile;
    int tokens;
    int number;
    logic [14:0] threshold;
    logic [15:0] act[MAX_TOKENS][CHANNELS];
    logic [3:0] weight[ROWS][CHANNELS];
    logic [15:0] column[SLOTS][ROWS];

    // filled by analyse
    int slots;
    int slot_channel[SLOTS];
    int slot_token[SLOTS];
    int slot_of[CHANNELS];
    bit fp_path[MAX_TOKENS][CHANNELS];
    int exponent[MAX_TOKENS];
    int code[MAX_TOKENS][CHANNELS];
    int overflow;

    // filled by compute
    int sum[MAX_TOKENS][ROWS];
    logic [31:0] fp_sum[MAX_TOKENS][ROWS];
    logic [15:0] result[MAX_TOKENS][ROWS];

    function new(int tokens = 8, int number = 0, logic [14:0] threshold = 15'h7FFF);
      this.tokens = tokens;
      this.number = number;
      this.threshold = threshold;
      for (int t = 0; t < MAX_TOKENS; t++)
        for (int c = 0; c < CHANNELS; c++)
          act[t][c] = 16'h0000;
      for (int r = 0; r < ROWS; r++)
        for (int c = 0; c < CHANNELS; c++)
          weight[r][c] = 4'h0;
      for (int s = 0; s < SLOTS; s++)
        for (int r = 0; r < ROWS; r++)
          column[s][r] = 16'h0000;
      slots = 0;
      overflow = 0;
    endfunction

    // Flag channels, allocate slots, find exponents and codes.
    function void analyse();
      int largest;
      bit over;
      slots = 0;
      overflow = 0;
      for (int c = 0; c < CHANNELS; c++)
        slot_of[c] = -1;
      for (int s = 0; s < SLOTS; s++) begin
        slot_channel[s] = 0;
        slot_token[s] = 0;
      end

      for (int t = 0; t < MAX_TOKENS; t++) begin
        largest = 1;
        for (int c = 0; c < CHANNELS; c++) begin
          over = t < tokens && fp16_over(act[t][c], threshold);
          fp_path[t][c] = 1'b0;
          if (t >= tokens) begin
            fp_path[t][c] = 1'b0;
          end else if (slot_of[c] >= 0) begin
            fp_path[t][c] = 1'b1;
          end else if (over && slots < SLOTS) begin
            slot_of[c] = slots;
            slot_channel[slots] = c;
            slot_token[slots] = t;
            slots++;
            fp_path[t][c] = 1'b1;
          end else if (over) begin
            overflow++;
          end

          // exponent search: in the INT8 path and not over
          if (t < tokens && !fp_path[t][c] && !over && fp16_exponent(act[t][c]) > largest)
            largest = fp16_exponent(act[t][c]);
        end
        exponent[t] = largest;

        // codes at the token's scale
        for (int c = 0; c < CHANNELS; c++)
          code[t][c] = (t < tokens && !fp_path[t][c]) ? quantize(act[t][c], largest) : 0;
      end
    endfunction

    // Request of slot s: {tile number mod 16, channel}
    function logic [11:0] request(int s);
      logic [3:0] tile_field;
      logic [7:0] channel_field;
      tile_field = number[3:0];
      channel_field = slot_channel[s][7:0];
      return {tile_field, channel_field};
    endfunction

    // Outlier value of token t in slot s
    function logic [15:0] outlier(int t, int s);
      return (t >= slot_token[s]) ? act[t][slot_channel[s]] : 16'h0000;
    endfunction

    // Results of every token and row; analyse must run first.
    function void compute();
      int total;
      logic [31:0] accumulator;
      for (int t = 0; t < tokens; t++) begin
        for (int r = 0; r < ROWS; r++) begin
          total = 0;
          for (int c = 0; c < CHANNELS; c++)
            if (code[t][c] != 0)
              total += code[t][c] * int'($signed(weight[r][c]));
          sum[t][r] = total;

          accumulator = 32'd0;
          for (int s = 0; s < slots; s++)
            accumulator = fp32_add(accumulator, fp16_multiply(outlier(t, s), column[s][r]));
          fp_sum[t][r] = accumulator;

          result[t][r] = merge(total, exponent[t], accumulator);
        end
      end
    endfunction

    // Result beat 16t + j: rows 16j to 16j + 15 of token t
    function logic [255:0] result_beat(int beat);
      logic [255:0] data;
      int t;
      int j;
      t = beat / 16;
      j = beat % 16;
      for (int i = 0; i < 16; i++)
        data[16*i +: 16] = result[t][16*j + i];
      return data;
    endfunction

    // Activation beat 16t + b: channels 16b to 16b + 15 of token t
    function logic [255:0] act_beat(int beat);
      logic [255:0] data;
      int t;
      int b;
      t = beat / 16;
      b = beat % 16;
      for (int i = 0; i < 16; i++)
        data[16*i +: 16] = act[t][16*b + i];
      return data;
    endfunction

    // Header beat: T and the tile number field
    function logic [255:0] header(int number_field);
      logic [255:0] data;
      logic [3:0] tokens_field;
      logic [3:0] tile_field;
      tokens_field = tokens[3:0];
      tile_field = number_field[3:0];
      data = '0;
      data[3:0] = tokens_field;
      data[7:4] = tile_field;
      return data;
    endfunction

    // Weight beat n: partition n mod 8, channels 2w and 2w + 1
    function logic [255:0] weight_beat(int n);
      logic [255:0] data;
      int partition;
      int w;
      partition = n % 8;
      w = n / 8;
      for (int k = 0; k < 2; k++)
        for (int r = 0; r < 32; r++)
          data[128*k + 4*r +: 4] = weight[32*partition + r][2*w + k];
      return data;
    endfunction

    // Column beat j of slot s: rows 16j to 16j + 15
    function logic [255:0] column_beat(int s, int j);
      logic [255:0] data;
      for (int i = 0; i < 16; i++)
        data[16*i +: 16] = column[s][16*j + i];
      return data;
    endfunction
  endclass

  // Engine state seen in status packets

  class gemv_model_status;
    int tile_count;
    logic [14:0] threshold;
    int err_act;
    int err_fill;
    int overflow;
    logic [42:0] mbist_fail;
    bit mbist_done;

    function new();
      reset();
    endfunction

    function void reset();
      tile_count = 0;
      threshold = 15'h7FFF;
      err_act = 0;
      err_fill = 0;
      overflow = 0;
      mbist_fail = '0;
      mbist_done = 1'b0;
    endfunction

    // Counters stop at 0xFFFF.
    function void count_act(int n = 1);
      err_act = (err_act + n > 16'hFFFF) ? 16'hFFFF : err_act + n;
    endfunction

    function void count_fill(int n = 1);
      err_fill = (err_fill + n > 16'hFFFF) ? 16'hFFFF : err_fill + n;
    endfunction

    function void count_overflow(int n = 1);
      overflow = (overflow + n > 16'hFFFF) ? 16'hFFFF : overflow + n;
    endfunction

    function void clear_counters();
      err_act = 0;
      err_fill = 0;
      overflow = 0;
    endfunction

    // Read and clear: the packet of a status read, after which the counters
    // start again from the events that follow it
    function logic [255:0] read_and_clear(logic [7:0] kind);
      logic [255:0] data;
      data = status_beat(kind);
      clear_counters();
      return data;
    endfunction

    // Register write command
    function void write_register(logic [7:0] address, logic [31:0] data);
      if (address == 8'h00)
        threshold = data[14:0];
      else if (address == 8'h01)
        clear_counters();
      else
        count_act();
    endfunction

    // Take a tile packet: number it, analyse it and count it.
    function void take_tile(gemv_model_tile tile);
      tile.number = tile_count;
      tile.threshold = threshold;
      tile.analyse();
      accept_tile(tile);
    endfunction

    // Count a tile packet that was numbered and analysed beforehand.
    function void accept_tile(gemv_model_tile tile);
      count_overflow(tile.overflow);
      tile_count++;
    endfunction

    // MBIST SRAM index: 0 to 2 top, 3 + 5p + i partition p
    function int sram_index(int partition, int sram);
      return 3 + 5 * partition + sram;
    endfunction

    function logic [255:0] status_beat(logic [7:0] kind);
      logic [255:0] data;
      logic [3:0] tile_field;
      data = '0;
      tile_field = tile_count[3:0];
      data[7:0] = kind;
      data[11:8] = tile_field;
      data[30:16] = threshold;
      data[47:32] = err_act[15:0];
      data[63:48] = err_fill[15:0];
      data[79:64] = overflow[15:0];
      data[122:80] = mbist_fail;
      data[123] = mbist_done;
      return data;
    endfunction
  endclass

endpackage
