// Angle cosine and sine

module bfa_trig_table (
  input  logic               clk,
  input  logic [8:0]         code,
  input  logic               is_phi,
  output logic signed [11:0] cos_q,
  output logic signed [11:0] sin_q
);

  logic [6:0]         index;
  logic [1:0]         quadrant;
  logic [11:0]        c;
  logic [11:0]        s;
  logic signed [11:0] cos_d;
  logic signed [11:0] sin_d;

  assign index = code[6:0];
  assign quadrant = is_phi ? code[8:7] : 2'd0;

  // C[m] and C[127 - m]
  bfa_cos_rom u_cos_rom (
    .index (index),
    .value (c)
  );

  bfa_cos_rom u_sin_rom (
    .index (~index),
    .value (s)
  );

  // rotate by the phi quadrant
  always_comb begin
    case (quadrant)
      2'd0: begin
        cos_d = c;
        sin_d = s;
      end
      2'd1: begin
        cos_d = -$signed(s);
        sin_d = c;
      end
      2'd2: begin
        cos_d = -$signed(c);
        sin_d = -$signed(s);
      end
      default: begin
        cos_d = s;
        sin_d = -$signed(c);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    cos_q <= cos_d;
    sin_q <= sin_d;
  end

endmodule
