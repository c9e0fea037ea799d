// Simulation model of the 256x128 grid SRAM, with an optional stuck bit.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

  // FAULT INJECTION
  // +sram_stuck=SUFFIX selects the instance whose path ends in SUFFIX;
  // +sram_stuck_bit=N and +sram_stuck_value=V give the stuck cell column.
  string stuck_path;
  string own_path;
  int    stuck_bit;
  int    stuck_value;
  bit    stuck_on;

  initial begin
    stuck_on    = 1'b0;
    stuck_bit   = 0;
    stuck_value = 0;
    own_path    = $sformatf("%m");
    if ($value$plusargs("sram_stuck=%s", stuck_path)) begin
      if (own_path.len() >= stuck_path.len()) begin
        if (own_path.substr(own_path.len() - stuck_path.len(), own_path.len() - 1) == stuck_path) begin
          stuck_on = 1'b1;
        end
      end
    end
    if ($value$plusargs("sram_stuck_bit=%d", stuck_bit)) begin
    end
    if ($value$plusargs("sram_stuck_value=%d", stuck_value)) begin
    end
  end

  function automatic logic [127:0] apply_fault(input logic [127:0] word);
    logic [127:0] result;
    result = word;
    if (stuck_on) begin
      result[stuck_bit] = stuck_value[0];
    end
    return result;
  endfunction

  // ACCESS
  // Read-before-write: a write cycle returns the old word.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= apply_fault(mem[addr_in]);
      if (we_in) begin
        mem[addr_in] <= apply_fault(wd_in);
      end
    end
  end

endmodule
