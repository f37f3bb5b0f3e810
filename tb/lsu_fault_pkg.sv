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

  // further stuck bits, for cases with more than one failing cell
  localparam int EXTRA_FAULTS = 4;

  bit    extra_enable [EXTRA_FAULTS] = '{1'b0, 1'b0, 1'b0, 1'b0};
  string extra_path   [EXTRA_FAULTS] = '{"", "", "", ""};
  int    extra_addr   [EXTRA_FAULTS] = '{0, 0, 0, 0};
  int    extra_bit    [EXTRA_FAULTS] = '{0, 0, 0, 0};
  bit    extra_value  [EXTRA_FAULTS] = '{1'b0, 1'b0, 1'b0, 1'b0};

  function automatic bit hit(input string path, input int addr);
    return fault_enable && (path == fault_path) && (addr == fault_addr);
  endfunction

endpackage
