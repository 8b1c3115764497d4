// ----------------------------------------------------------------------------
// fakeram_256x128.v      Behavioural set table memory for simulation
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  // The read data is unknown after a cycle without a clean read, as in the
  // kit's own model, so that no datapath register may depend on it.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
