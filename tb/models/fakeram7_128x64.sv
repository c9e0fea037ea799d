// Simulation model of the 128x64 output-queue SRAM, with an optional stuck bit.
module fakeram7_128x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [6:0]   addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [128];

  // FAULT INJECTION
  // +sram_stuck=PARTITION.PATH selects the instance whose path holds PARTITION as a whole
  // name and ends in PATH; +sram_stuck_bit=N and +sram_stuck_value=V give the stuck cell column.
  // A netlist keeps the partition's instance names as escaped names, which the flattened
  // gate-level model may give a prefix, so PATH is matched as a suffix of the whole path and
  // PARTITION as a name anywhere before it.
  string stuck_path;
  string own_path;
  int    stuck_bit;
  int    stuck_value;
  bit    stuck_on;

  // Where PATTERN starts when it is matched against the end of PATH, skipping the blanks and
  // backslashes of escaped names in PATH; -1 when it does not match.
  function automatic int suffix_start(input string path, input string pattern);
    int i;
    i = path.len() - 1;
    for (int j = pattern.len() - 1; j >= 0; j--) begin
      while (i >= 0 && (path[i] == "\\" || path[i] == " ")) begin
        i = i - 1;
      end
      if (i < 0 || path[i] != pattern[j]) begin
        return -1;
      end
      i = i - 1;
    end
    return i + 1;
  endfunction

  function automatic bit path_matches(input string path, input string pattern);
    int    dot;
    int    start;
    string head;
    string tail;
    dot = -1;
    for (int i = 0; i < pattern.len(); i++) begin
      if (dot < 0 && pattern[i] == ".") begin
        dot = i;
      end
    end
    if (dot < 0) begin
      return suffix_start(path, pattern) >= 0;
    end
    head  = {".", pattern.substr(0, dot - 1), "."};
    tail  = pattern.substr(dot + 1, pattern.len() - 1);
    start = suffix_start(path, tail);
    if (start < 0) begin
      return 1'b0;
    end
    for (int i = 0; i + head.len() <= start; i++) begin
      if (path.substr(i, i + head.len() - 1) == head) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    stuck_on    = 1'b0;
    stuck_bit   = 0;
    stuck_value = 0;
    own_path    = $sformatf("%m");
    if ($value$plusargs("sram_stuck=%s", stuck_path)) begin
      stuck_on = path_matches(own_path, stuck_path);
    end
    if ($value$plusargs("sram_stuck_bit=%d", stuck_bit)) begin
    end
    if ($value$plusargs("sram_stuck_value=%d", stuck_value)) begin
    end
  end

  function automatic logic [63:0] apply_fault(input logic [63:0] word);
    logic [63:0] result;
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
