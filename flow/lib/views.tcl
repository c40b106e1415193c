# Library views

# Keep tiny cells, flops, latches and clock gates out of repair
# Resizing a flop would take it out of the scan swap, which knows only DFFHQNx1.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* DHL* DLL* ICG*}

# Free the delay cells for hold repair, which otherwise strings three or four buffers on a short path
proc free_delay_cells {} {
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
}

# Read the standard cells of every threshold flavour, the macros and hardened blocks for one corner (SS, TT or FF)
# With an analysis corner named, the views join that corner of a multi-corner session.
proc read_libraries {corner {analysis_corner ""}} {
  suppress_message STA 1212
  set options [expr {$analysis_corner eq "" ? {} : [list -corner $analysis_corner]}]
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$options $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz
    }
    read_liberty {*}$options $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $::macro_masters {
    read_liberty {*}$options $lib_dir/$macro.lib
  }
  foreach block $::block_masters {
    read_liberty {*}$options build/$block/${block}_$corner.lib
  }
}

# Return the level's build folder, or the one that FLOW_BUILD_DIR names for a trial run
proc level_build_dir {design} {
  if {[info exists ::env(FLOW_BUILD_DIR)]} {
    return $::env(FLOW_BUILD_DIR)
  }
  return build/$design
}

# Read the slow and fast views into a two-corner session, for repair against both
proc read_corner_libraries {} {
  define_corners slow fast
  read_libraries SS slow
  read_libraries FF fast
}

# Read the technology, cell, macro and hardened block abstracts
proc read_abstracts {} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    read_lef $lef_dir/$macro.lef
  }
  foreach block $::block_masters {
    read_lef build/$block/$block.lef
  }
}


# Add the cut spacing that the level's tracks need beyond the technology file's, where setup.tcl sets
# route_cut_spacing (layer and spacing in um)
proc add_cut_spacing {} {
  if {![info exists ::route_cut_spacing]} {
    return
  }
  foreach {layer spacing} $::route_cut_spacing {
    set rule [odb::dbTechLayerSpacingRule_create [[ord::get_db_tech] findLayer $layer]]
    $rule setSpacing [ord::microns_to_dbu $spacing]
  }
}
