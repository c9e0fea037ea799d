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
  // +sram_stuck=PARTITION.PATH selects the instance whose path ends in PARTITION.PATH, whole
  // names only, and a comma-separated list selects several; +sram_stuck_bit=N and
  // +sram_stuck_value=V give the stuck cell column of each. The
  // gate-level simulation flattens each netlist and puts a u_ before the instance names that it
  // joins (u_u_stream0, u_u_grid.g_bank[1].u_sram.u_ram), so names are compared without their
  // leading u_ prefixes.
  string stuck_list;
  string own_path;
  int    list_start;
  int    stuck_bit;
  int    stuck_value;
  bit    stuck_on;

  // Backslashes and blanks of escaped names are dropped before matching.
  function automatic string plain_path(input string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        result = {result, path.substr(i, i)};
      end
    end
    return result;
  endfunction

  // Drops every leading u_ of each name in a path.
  function automatic string bare_names(input string path);
    string result;
    bit    name_start;
    int    i;
    result = "";
    name_start = 1'b1;
    i = 0;
    while (i < path.len()) begin
      if (name_start && i + 2 < path.len() && path.substr(i, i + 1) == "u_") begin
        i = i + 2;
      end else begin
        name_start = path[i] == ".";
        result = {result, path.substr(i, i)};
        i = i + 1;
      end
    end
    return result;
  endfunction

  function automatic bit ends_with(input string text, input string tail);
    if (tail.len() > text.len()) begin
      return 1'b0;
    end
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  function automatic bit path_matches(input string path, input string pattern);
    return ends_with({".", bare_names(plain_path(path))}, {".", bare_names(pattern)});
  endfunction

  initial begin
    stuck_on    = 1'b0;
    stuck_bit   = 0;
    stuck_value = 0;
    own_path    = $sformatf("%m");
    if ($value$plusargs("sram_stuck=%s", stuck_list)) begin
      list_start = 0;
      for (int i = 0; i <= stuck_list.len(); i++) begin
        if (i == stuck_list.len() || stuck_list[i] == ",") begin
          if (i > list_start && path_matches(own_path, stuck_list.substr(list_start, i - 1))) begin
            stuck_on = 1'b1;
          end
          list_start = i + 1;
        end
      end
    end
    if ($value$plusargs("sram_stuck_bit=%d", stuck_bit)) begin
    end
    if ($value$plusargs("sram_stuck_value=%d", stuck_value)) begin
    end
    if (stuck_on) begin
      $display("SRAM stuck bit %0d at %0d in %s", stuck_bit, stuck_value, own_path);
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
