package frx_gf_pkg;

  localparam logic [8:0] GF_POLY = 9'h11D;

  // multiply by alpha
  function automatic logic [7:0] gf_xtime(input logic [7:0] value);
    gf_xtime = {value[6:0], 1'b0} ^ (value[7] ? GF_POLY[7:0] : 8'h00);
  endfunction

  // general multiply, AND/XOR network
  function automatic logic [7:0] gf_mul(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] shifted;
    logic [7:0] product;
    shifted = left;
    product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      product = product ^ (shifted & {8{right[i]}});
      shifted = {shifted[6:0], 1'b0} ^ (GF_POLY[7:0] & {8{shifted[7]}});
    end
    gf_mul = product;
  endfunction

  // powers of alpha, entry k = alpha^k
  function automatic logic [2039:0] gf_power_table();
    logic [2039:0] table_bits;
    logic [7:0] power;
    power = 8'h01;
    for (int k = 0; k < 255; k++) begin
      table_bits[8*k +: 8] = power;
      power = gf_xtime(power);
    end
    gf_power_table = table_bits;
  endfunction

  localparam logic [2039:0] GF_POWERS = gf_power_table();

  // alpha^k, any integer k
  function automatic logic [7:0] gf_alpha_pow(input int exponent);
    int reduced;
    reduced = exponent % 255;
    if (reduced < 0)
      reduced = reduced + 255;
    gf_alpha_pow = GF_POWERS[8*reduced +: 8];
  endfunction

  // constant multiply by alpha^k; k must be an elaboration constant
  function automatic logic [7:0] gf_mul_alpha(input logic [7:0] value, input int exponent);
    gf_mul_alpha = gf_mul(value, gf_alpha_pow(exponent));
  endfunction

  // inverse as value^254 by square and multiply, for constant tables only
  function automatic logic [7:0] gf_inv(input logic [7:0] value);
    logic [7:0] result;
    logic [7:0] square;
    result = 8'h01;
    square = value;
    for (int i = 0; i < 8; i++) begin
      if (i != 0)
        result = gf_mul(result, square);
      square = gf_mul(square, square);
    end
    gf_inv = result;
  endfunction

  // forney factor 1 / (1 + alpha^(other - position)) for a pair of erased positions
  function automatic logic [7:0] forney_factor(input int position, input int other);
    forney_factor = gf_inv(8'h01 ^ gf_alpha_pow(other - position));
  endfunction

  // product of forney factors of data plane 'plane' over the other five data planes.
  // entry e, bit b of e = the b-th other data plane in ascending order is erased
  function automatic logic [255:0] forney_data_table(input int plane);
    logic [255:0] table_bits;
    logic [7:0] product;
    int bit_index;
    for (int entry = 0; entry < 32; entry++) begin
      product = 8'h01;
      bit_index = 0;
      for (int other = 0; other < 6; other++) begin
        if (other != plane) begin
          if (entry[bit_index])
            product = gf_mul(product, forney_factor(9 - plane, 9 - other));
          bit_index++;
        end
      end
      table_bits[8*entry +: 8] = product;
    end
    forney_data_table = table_bits;
  endfunction

  // product of forney factors of data plane 'plane' over the parity planes.
  // entry e, bit q of e = plane 6+q is erased
  function automatic logic [127:0] forney_parity_table(input int plane);
    logic [127:0] table_bits;
    logic [7:0] product;
    for (int entry = 0; entry < 16; entry++) begin
      product = 8'h01;
      for (int q = 0; q < 4; q++) begin
        if (entry[q])
          product = gf_mul(product, forney_factor(9 - plane, 3 - q));
      end
      table_bits[8*entry +: 8] = product;
    end
    forney_parity_table = table_bits;
  endfunction

endpackage
