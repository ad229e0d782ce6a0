`timescale 1ns/1ps
// Filter-path arithmetic of the interface specification, for the testbench's own reference
package canceller_reference;

  typedef struct {
    longint linear_i;
    longint linear_q;
    longint third_i;
    longint third_q;
    longint fifth_i;
    longint fifth_q;
  } basis_t;

  function automatic longint round_shift(longint value, int shift);
    if (shift <= 0)
      return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic bit saturates(longint value, int width);
    return saturate(value, width) != value;
  endfunction

  function automatic basis_t form_basis(longint x_i, longint x_q, int s3, int s5);
    basis_t basis;
    longint power2;
    longint power4;
    power2 = x_i * x_i + x_q * x_q;
    power4 = (power2 * power2) >>> 23;
    basis.linear_i = 16 * x_i;
    basis.linear_q = 16 * x_q;
    basis.third_i = saturate(round_shift(x_i * power2, s3), 16);
    basis.third_q = saturate(round_shift(x_q * power2, s3), 16);
    basis.fifth_i = saturate(round_shift(x_i * power4, s5), 16);
    basis.fifth_q = saturate(round_shift(x_q * power4, s5), 16);
    return basis;
  endfunction

  function automatic longint coefficient_i(logic [31:0] word);
    return longint'($signed(word[15:0]));
  endfunction

  function automatic longint coefficient_q(logic [31:0] word);
    return longint'($signed(word[31:16]));
  endfunction

endpackage
