module fde_twiddle_rom
  import fde_pkg::*;
(
  input  logic clk,

  input  logic read_enable,
  input  logic [5:0] index,
  output logic [2*TWIDDLE_W-1:0] twiddle
);

  localparam int MAGNITUDE_W = TWIDDLE_W - 1;

  // 16384 cos(2 pi r / 64), rounded half away from zero, r = 0..16
  function automatic logic [MAGNITUDE_W-1:0] cosine(input logic [4:0] r);
    unique case (r)
      5'd0: return 15'd16384;
      5'd1: return 15'd16305;
      5'd2: return 15'd16069;
      5'd3: return 15'd15679;
      5'd4: return 15'd15137;
      5'd5: return 15'd14449;
      5'd6: return 15'd13623;
      5'd7: return 15'd12665;
      5'd8: return 15'd11585;
      5'd9: return 15'd10394;
      5'd10: return 15'd9102;
      5'd11: return 15'd7723;
      5'd12: return 15'd6270;
      5'd13: return 15'd4756;
      5'd14: return 15'd3196;
      5'd15: return 15'd1606;
      default: return 15'd0;
    endcase
  endfunction

  function automatic logic [TWIDDLE_W-1:0] with_sign(input logic [MAGNITUDE_W-1:0] magnitude, input logic negative);
    logic [TWIDDLE_W-1:0] extended;

    extended = TWIDDLE_W'(magnitude);
    return negative ? -extended : extended;
  endfunction

  // W^(16q + r) = (-j)^q W^r, and W^r = (C[r], -C[16 - r])
  logic [1:0] quadrant;
  logic [4:0] offset;
  logic [4:0] complement;
  logic odd;
  logic [TWIDDLE_W-1:0] real_value;
  logic [TWIDDLE_W-1:0] imag_value;

  assign quadrant = index[5:4];
  assign offset = {1'b0, index[3:0]};
  assign complement = 5'd16 - offset;
  assign odd = quadrant[0];
  assign real_value = with_sign(cosine(odd ? complement : offset), quadrant[1] ^ quadrant[0]);
  assign imag_value = with_sign(cosine(odd ? offset : complement), ~quadrant[1]);

  always_ff @(posedge clk) begin
    if (read_enable) begin
      twiddle <= {imag_value, real_value};
    end
  end

endmodule
