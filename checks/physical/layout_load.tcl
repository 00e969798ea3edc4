source flow/settings/platform.tcl
source checks/physical/verdicts.tcl

set database $::env(PHYSICAL_DB)
set block_lefs [expr {[info exists ::env(PHYSICAL_BLOCK_LEFS)] ? $::env(PHYSICAL_BLOCK_LEFS) : ""}]
say "$check_name of $::env(PHYSICAL_DESIGN)"
say "  database            $database ($::env(PHYSICAL_STAGE))"
require_files [concat $database $block_lefs]

# DATABASE
if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [lmap master $memory_masters {string cat $lef_dir/$master.lef}] $block_lefs] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {[$block getName] ne $::env(PHYSICAL_DESIGN)} {
  stop design "$database holds [$block getName], not $::env(PHYSICAL_DESIGN)"
}

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}
