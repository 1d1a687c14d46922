// Class clamp max(wmin, min(wmax, value)) from compares made beforehand
module cce_window_clamp
  import cce_pkg::*;
(
  input  logic [WIN_W-1:0] value,
  input  logic above,
  input  logic below,
  input  logic inverted,
  input  logic [WIN_W-1:0] wmin,
  input  logic [WIN_W-1:0] wmax,
  output logic [WIN_W-1:0] clamped
);

  // min(wmax, value) < wmin is (wmax < wmin) when value > wmax, else (value < wmin)
  logic raise;

  assign raise = above ? inverted : below;

  always_comb begin
    if (raise) begin
      clamped = wmin;
    end else if (above) begin
      clamped = wmax;
    end else begin
      clamped = value;
    end
  end

endmodule
