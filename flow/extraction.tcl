# Extraction of a routed layout, with the cut layers' resistances
#
# The kit's technology LEF gives the cut layers no resistance. Signoff's
# extraction sets them first (ohms a cut, as below: its parasitics script
# for this kit), and the flow's extraction takes the same figures so that
# the two read one model. On signoff's database of the slice of runs/17 the
# flow's extraction gave the same slews with and without them (331.0 ps on
# place8222/A, as signoff), so they move little here; the ECO's gap to
# signoff came from its reroute (eco.tcl).
set cut_resistance_ohm {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# Extracts the current block into a SPEF and reads it back: the coupling
# capacitance only counts once written and read (runs/15)
proc extract_to_spef {spef} {
  global cut_resistance_ohm platform_dir
  set tech [ord::get_db_tech]
  dict for {layer ohms} $cut_resistance_ohm {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      error "extraction: no cut layer $layer in the technology"
    }
    $cut setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
