# units keep their hierarchy, so that their cells carry the unit's name
foreach unit $::env(SYNTH_UNITS) {
  setattr -mod -set keep_hierarchy 1 "$unit$*"
}

# hardened blocks
# A black box instance keeps the block's local parameters, which the netlist
# readers reject, so they are dropped.
foreach box [env_var_or_empty SYNTH_BLACKBOXES] {
  set text [tee -q -s result.string dump t:$box]
  foreach {line name} [regexp -all -inline {parameter \\(\S+)} $text] {
    setparam -unset $name t:$box
  }
}
