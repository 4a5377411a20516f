// Stuck-at fault selection shared by the memory macro models.
package macro_fault_pkg;
  string fault_path = "";
  int fault_bit = 0;
endpackage
