# Hand-off views of the final layout

set name $::env(VIEWS_NAME)
set out $::env(VIEWS_OUT)
set step $::env(VIEWS_STEP)

# Read the libraries and the layout
if {[info exists ::env(VIEWS_LIBS)]} {
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
puts "views: $step session on [file tail $::env(VIEWS_ODB)], design [$block getName]"

switch $step {
  layout {
    # Write the abstract
    write_abstract_lef $out/$name.lef
    puts "views: wrote $name.lef"

    # Write the netlists without fill cells
    # Bond pads stay in the netlists, because the extracted nets of the
    # signal pads end on their pins.
    set fill_masters {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER PAD_SPACER}} {
          lappend fill_masters [$master getName]
        }
      }
    }
    write_verilog -remove_cells $fill_masters $out/$name.v
    write_verilog -include_pwr_gnd -remove_cells $fill_masters $out/${name}_pg.v
    puts "views: wrote $name.v and ${name}_pg.v without [llength $fill_masters] fill and filler cells"
  }

  modes {
    # Write each mode with the tree built
    set ::clock_tree_built 1
    foreach mode $::env(VIEWS_MODES) {
      read_sdc -mode $mode $::env(VIEWS_SDC_DIR)/$mode.sdc
      write_sdc -mode $mode $out/${name}_$mode.sdc
      puts "views: wrote ${name}_$mode.sdc"
    }
  }

  corner {
    set corner $::env(VIEWS_CORNER)

    # Extract the routed wires
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
    write_spef $out/${name}_$corner.spef
    read_spef $out/${name}_$corner.spef
    puts "views: wrote ${name}_$corner.spef"

    # Write the timing model from the functional mode
    read_sdc $::env(VIEWS_MODEL_SDC)
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
    puts "views: wrote ${name}_$corner.lib"
  }

  default {
    error "views: unknown step $step"
  }
}
