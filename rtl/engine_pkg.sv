// GF(2^13) arithmetic and code constants of the decoder engine
package engine_pkg;

  // Code
  localparam int FIELD_BITS = 13;
  localparam int FIELD_ORDER = 8191;
  localparam logic [12:0] FIELD_LOW_TERMS = 13'h001B;
  localparam int CODE_BITS = 4252;
  localparam int TOP_POSITION = CODE_BITS - 1;
  localparam int DATA_WORDS = 128;
  localparam int CORRECTABLE = 12;
  localparam int ODD_SYNDROMES = 12;

  typedef logic [12:0] element_t;

  // Column i is the image of alpha^i, so a linear map of the field is 13 columns
  typedef logic [13*13-1:0] matrix_t;

  // Element times alpha
  function automatic element_t times_alpha(element_t value);
    return {value[11:0], 1'b0} ^ (FIELD_LOW_TERMS & {13{value[12]}});
  endfunction

  // General product, as the 25 coefficients of the plain product with alpha^13 to alpha^24 folded back in. Both
  // steps are XOR reductions, so synthesis builds balanced trees.
  function automatic element_t multiply(element_t a, element_t b);
    logic [24:0]       wide;
    logic [12:0]       column;
    logic [24:0]       row;
    logic [25*13-1:0]  powers;
    element_t          power;
    element_t          product;
    for (int k = 0; k < 25; k++) begin
      column = '0;
      for (int i = 0; i < FIELD_BITS; i++) begin
        if (k - i >= 0 && k - i < FIELD_BITS) begin
          column[i] = a[i] & b[k-i];
        end
      end
      wide[k] = ^column;
    end
    power = 13'd1;
    for (int k = 0; k < 25; k++) begin
      powers[13*k +: 13] = power;
      power = times_alpha(power);
    end
    for (int m = 0; m < FIELD_BITS; m++) begin
      for (int k = 0; k < 25; k++) begin
        row[k] = wide[k] & powers[13*k+m];
      end
      product[m] = ^row;
    end
    return product;
  endfunction

  // Linear map given by its columns, one XOR reduction per result bit
  function automatic element_t apply(matrix_t matrix, element_t value);
    logic [12:0] row;
    element_t    result;
    for (int m = 0; m < FIELD_BITS; m++) begin
      for (int i = 0; i < FIELD_BITS; i++) begin
        row[i] = matrix[13*i+m] & value[i];
      end
      result[m] = ^row;
    end
    return result;
  endfunction

  // Constant functions

  // Bits needed to count up to value
  function automatic int count_width(int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width = width + 1;
    end
    return width;
  endfunction

  // Shift-and-add product, short enough for elaboration
  function automatic element_t constant_product(element_t a, element_t b);
    element_t product;
    element_t shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < FIELD_BITS; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = times_alpha(shifted);
    end
    return product;
  endfunction

  // alpha^exponent, any integer exponent
  function automatic element_t alpha_power(int exponent);
    int remaining;
    element_t result;
    element_t base;
    remaining = exponent % FIELD_ORDER;
    if (remaining < 0) begin
      remaining = remaining + FIELD_ORDER;
    end
    result = 13'd1;
    base = 13'd2;
    for (int bit_index = 0; bit_index < FIELD_BITS; bit_index++) begin
      if (remaining[bit_index]) begin
        result = constant_product(result, base);
      end
      base = constant_product(base, base);
    end
    return result;
  endfunction

  // Multiplication by alpha^exponent
  function automatic matrix_t scale_matrix(int exponent);
    matrix_t matrix;
    for (int i = 0; i < FIELD_BITS; i++) begin
      matrix[13*i +: 13] = alpha_power(exponent + i);
    end
    return matrix;
  endfunction

  // Raising to the power 2^count
  function automatic matrix_t frobenius_matrix(int count);
    matrix_t matrix;
    for (int i = 0; i < FIELD_BITS; i++) begin
      matrix[13*i +: 13] = alpha_power(i * (1 << count));
    end
    return matrix;
  endfunction

  // Half trace, the sum of value^(4^k) for k = 0 to 6. For odd field degree z = H(c) solves z^2 + z = c whenever
  // the trace of c is zero.
  function automatic matrix_t half_trace_matrix();
    matrix_t matrix;
    element_t column;
    for (int i = 0; i < FIELD_BITS; i++) begin
      column = '0;
      for (int k = 0; k < 7; k++) begin
        column = column ^ alpha_power(i * (1 << (2 * k)));
      end
      matrix[13*i +: 13] = column;
    end
    return matrix;
  endfunction

endpackage
