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

  // A netlist names a macro inside a flattened block with an escaped
  // identifier (\g_staging[1].u_staging.u_macro followed by a space, or
  // with / between the flattened levels), so paths are compared without
  // escapes and spaces, and with / read as a dot.
  function automatic string plain(input string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "/") begin
        result = {result, "."};
      end else if (path[i] != "\\" && path[i] != " ") begin
        result = {result, path.substr(i, i)};
      end
    end
    return result;
  endfunction

  // The gate-level run of the sign-off command flattens a block's netlist
  // into one module and names each of its macros u_ and the path below the
  // block (\u_g_staging[1].u_staging.u_macro), so that form matches too.
  function automatic bit same_path(input string model_path, input string target);
    string model;
    string wanted;
    int    split;
    model  = plain(model_path);
    wanted = plain(target);
    if (model == wanted) return 1'b1;
    split = -1;
    for (int i = 0; i < model.len() && i < wanted.len(); i++) begin
      if (model[i] != wanted[i]) break;
      if (model[i] == ".") split = i;
    end
    if (split < 0 || model.len() != wanted.len() + 2) return 1'b0;
    if (model[split + 1] != "u" || model[split + 2] != "_") return 1'b0;
    for (int i = split + 1; i < wanted.len(); i++) begin
      if (model[i + 2] != wanted[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit hit(input string path, input int addr);
    return fault_enable && same_path(path, fault_path) && (addr == fault_addr);
  endfunction

  function automatic bit extra_hit(input int k, input string path, input int addr);
    return extra_enable[k] && same_path(path, extra_path[k]) && (addr == extra_addr[k]);
  endfunction

endpackage
