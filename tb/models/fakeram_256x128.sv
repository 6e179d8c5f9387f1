// Behavioural model of the kit's 256 x 128 single-port SRAM macro
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [127:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [127:0] mem [0:255];

  // Power-up contents
  // A random start in Verilator gives every word of an array the same value,
  // so each word is drawn on its own when the start is random.
  logic [127:0] start_sample;

  initial begin
    if (start_sample != '0 && start_sample != '1)
      foreach (mem[address])
        mem[address] = {$urandom, $urandom, $urandom, $urandom};
  end

  // A read returns the word as it was before a write in the same cycle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
