// Behavioral model of the fakeram_256x64 memory macro.
module fakeram_256x64 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];
  string instance_name;

  initial instance_name = macro_fault_pkg::plain_path($sformatf("%m"));

  // FAULT INJECTION
  // The bench names a macro by the tail of its instance path, for example u_slice2.u_bank1.u_macro.
  function automatic logic [63:0] apply_fault(logic [63:0] word);
    string path;
    int offset;
    int position;
    logic [63:0] result;
    path = macro_fault_pkg::plain_path(macro_fault_pkg::fault_path);
    position = macro_fault_pkg::fault_bit;
    result = word;
    if (path.len() == 0 || path.len() > instance_name.len() || position < 0 || position >= 64)
      return result;
    offset = instance_name.len() - path.len();
    if (instance_name.substr(offset, instance_name.len() - 1) != path)
      return result;
    if (offset > 0 && instance_name[offset - 1] != ".")
      return result;
    result[position] = 1'b0;
    return result;
  endfunction

  // WRITE
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

  // READ
  // Read data is defined only in the cycle after a read.
  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= apply_fault(memory[addr_in]);
    else
      rd_out <= 'x;
  end

endmodule
