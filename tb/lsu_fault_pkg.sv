// ----------------------------------------------------------------------------
// lsu_fault_pkg.sv : fault injection settings for the macro models
// ----------------------------------------------------------------------------
package lsu_fault_pkg;

  // a stuck-at fault in one bit of one word of one macro instance
  bit    fault_enable = 1'b0;
  string fault_path   = "";
  int    fault_addr   = 0;
  int    fault_bit    = 0;
  bit    fault_value  = 1'b0;

  function automatic bit hit(input string path, input int addr);
    return fault_enable && (path == fault_path) && (addr == fault_addr);
  endfunction

endpackage
