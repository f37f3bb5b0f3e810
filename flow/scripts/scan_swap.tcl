# ----------------------------------------------------------------------------
# scan_swap.tcl : replace flip-flops by scan flip-flops
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Scan enable net
# ============================================================================

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 901 "scan_swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# ============================================================================
# Swap
# ============================================================================

# Rising-edge flops take SDFH and falling-edge flops SDFL of the same drive
# and threshold. The scan input stays on the flop's own output until the
# chains are stitched after placement.
set swapped   0
set muxed     0
set unscanned {}
set enable_low "NULL"
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      utl::error FLW 902 "scan_swap: no scan twin of $master_name is loaded"
    }
    set name   [$inst getName]
    set d_net  [[$inst findITerm D]   getNet]
    set ck_net [[$inst findITerm CLK] getNet]
    set q_net  [[$inst findITerm QN]  getNet]
    if {$q_net eq "NULL"} {
      set q_net [odb::dbNet_create $block ${name}_qn]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm D]   connect $d_net
    [$scan_inst findITerm CLK] connect $ck_net
    [$scan_inst findITerm QN]  connect $q_net
    [$scan_inst findITerm SE]  connect $enable_net
    [$scan_inst findITerm SI]  connect $q_net
    incr swapped

  } elseif {[regexp {^DFFASRHQNx1_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    # No scan flop has an asynchronous reset, so these keep their cell and
    # get a scan multiplexer ahead of D: D = scan_en ? SI : D, built from an
    # AO22 and one shared inverter of scan_en. The multiplexer's B1 input is
    # the scan input.
    if {$enable_low eq "NULL"} {
      set enable_low [odb::dbNet_create $block scan_en_low]
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] scan_en_inverter]
      [$inverter findITerm A] connect $enable_net
      [$inverter findITerm Y] connect $enable_low
    }
    set name  [$inst getName]
    set d_net [[$inst findITerm D]  getNet]
    set q_net [[$inst findITerm QN] getNet]
    if {$q_net eq "NULL"} {
      set q_net [odb::dbNet_create $block ${name}_qn]
      [$inst findITerm QN] connect $q_net
    }
    set mux_net [odb::dbNet_create $block ${name}_scan_d]
    set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_$vt] ${name}_scan_mux]
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $mux_net
    [$mux findITerm A1] connect $d_net
    [$mux findITerm A2] connect $enable_low
    [$mux findITerm B1] connect $q_net
    [$mux findITerm B2] connect $enable_net
    [$mux findITerm Y]  connect $mux_net
    incr muxed

  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend unscanned "[$inst getName] ($master_name)"
  }
}

utl::info FLW 903 "scan_swap: $swapped flip-flops swapped to scan flip-flops, $muxed given a scan multiplexer"
foreach item $unscanned {
  utl::warn FLW 904 "scan_swap: no scan twin, left as is: $item"
}
