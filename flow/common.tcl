source [file join [file dirname [info script]] settings.tcl]
# A speed grade's settings file changes some of the shared settings.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
set top $::env(DESIGN_TOP)

proc read_libraries {} {
  foreach lef $::lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# A query that finds nothing is an error here, so that a constraint naming a
# lost port or register stops the flow instead of leaving its paths untimed.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::sdc_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set objects [sdc_QUERY {*}$args]
      if {[llength $objects] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "QUERY $args matches nothing"
      }
      return $objects
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::sdc_$query ::$query
  }
  if {$failed} {
    error "$file: $message"
  }
}

proc load_stage {stage} {
  read_db $::env(BUILD_DIR)/$stage/$::top.odb
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_constraints $::env(SDC_FILE)
  source $::platform/setRC.tcl
}

proc save_stage {stage} {
  set folder $::env(BUILD_DIR)/$stage
  write_db $folder/$::top.odb
  write_def $folder/$::top.def
  write_verilog $folder/$::top.v
}

# Every supply pin of every cell must sit on a supply net; global_connect only
# reaches cells that exist when it runs, so this follows each one.
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
}
