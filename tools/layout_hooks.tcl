# Layout hooks

# Make the core rows from a count of rows and sites, with the die a fixed margin outside them
# OpenROAD's initialize_floorplan has no -rows or -sites, so a move to it passes -die_area and
# -core_area worked out from the same counts.
proc make_core_rows {rows sites margin site} {
  initialize_floorplan -rows $rows -sites $sites -core_space $margin -site $site
}

# Build the clock tree with a bound on its skew, and a slew to aim at on register clock pins
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it. OpenROAD's builder
# has no such option and balances the tree on its own, so a move to it drops the bound. laypnr
# takes the slew aim as -max_slew, and an empty aim leaves the libraries' own. OpenROAD's builder
# has no slew aim of its own either, so a move to it gives a larger tree.
proc build_clock_tree {max_skew max_slew args} {
  set aim [expr {$max_slew eq "" ? {} : [list -max_slew $max_slew]}]
  clock_tree_synthesis {*}$args -max_skew $max_skew {*}$aim
}

# Repair hold up to a margin, and no further
# laypnr's hold repair by default keeps slack in hand beyond the margin at ends that already meet it;
# -hold_missed_only stops that. OpenROAD's repair pads only the ends under the margin, so a move to it
# drops the option.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Make wire estimates foretell extraction from the kit's extraction rules
# laypnr's estimates otherwise go by the layers' resistance and capacitance alone. OpenROAD has no
# such command, so a session in it, which reads extracted wires anyway, keeps the estimates as they are.
proc foretell_extraction {rules} {
  if {[info commands set_extraction_rules_file] eq ""} {
    puts "Estimates keep the layers' own values: this tool reads no extraction rules for them"
    return
  }
  set_extraction_rules_file -flow $rules
}
