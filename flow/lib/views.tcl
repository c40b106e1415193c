# Library views

# Read the standard cells of every threshold flavour, the macros and hardened blocks for one corner (SS, TT or FF)
proc read_libraries {corner} {
  suppress_message STA 1212
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $::macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
  foreach block $::block_masters {
    read_liberty build/$block/${block}_$corner.lib
  }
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

