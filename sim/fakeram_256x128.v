module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0] addr_in,
  input  wire we_in,
  input  wire [127:0] wd_in,
  input  wire clk,
  input  wire ce_in
);

  reg [127:0] memory [0:255];
  integer row;

  // a write replaces the word; the read data are the old word
  always @(posedge clk) begin
    if (ce_in) begin
      // an unknown write enable or address spoils every word
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (row = 0; row < 256; row = row + 1)
          memory[row] <= {128{1'bx}};
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
