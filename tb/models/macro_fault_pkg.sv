// Stuck-at fault selection shared by the memory macro models.
package macro_fault_pkg;
  string fault_path = "";
  int fault_bit = 0;

  // A netlist keeps the wrapper's path as an escaped name and its flattening may prefix it again, so the
  // path is compared without backslashes, spaces and the u_ of instance names.
  function automatic string plain_path(string raw);
    string result;
    result = "";
    for (int i = 0; i < raw.len(); i++) begin
      if (raw[i] == "\\" || raw[i] == " ")
        continue;
      if (i + 1 < raw.len() && raw[i] == "u" && raw[i + 1] == "_" && (i == 0 || raw[i - 1] == "." || raw[i - 1] == "_" || raw[i - 1] == "\\")) begin
        i++;
        continue;
      end
      result = {result, raw.substr(i, i)};
    end
    return result;
  endfunction

endpackage
