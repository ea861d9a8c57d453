// ------------------------------------------------------------------
// vd_code_generator.sv   Two-register primary-code generator
// ------------------------------------------------------------------

module vd_code_generator #(
  parameter logic [13:0] MASK1 = 14'h20A1,
  parameter logic [13:0] MASK2 = 14'h28D8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [27:0] start,
  output logic        code
);

  logic [13:0] register1;
  logic [13:0] register2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register1 <= 14'h3FFF;
      register2 <= 14'h0001;
    end else if (load) begin
      register1 <= start[13:0];
      register2 <= start[27:14];
    end else begin
      register1 <= {register1[12:0], ^(register1 & MASK1)};
      register2 <= {register2[12:0], ^(register2 & MASK2)};
    end
  end

  assign code = register1[13] ^ register2[13];

endmodule
