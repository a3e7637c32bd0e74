foreach name {SIGNOFF_DIR LIBS OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "POWER REGISTERS FAIL $name is not set"
    exit 1
  }
}
set signoff_dir $::env(SIGNOFF_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# INPUTS
# The layout, parasitics, port loads and activity are the ones that the
# sign-off power check used, read from its own output folder.
set odb_file $signoff_dir/layout/final.odb
set spef_file $signoff_dir/parasitics/TT.spef
set ports_file $signoff_dir/power/ports.sdc
set activity_file $signoff_dir/activity/activity.tcl
foreach file [list $odb_file $spef_file $ports_file $activity_file {*}$::env(LIBS)] {
  if {![file readable $file]} {
    puts "POWER REGISTERS FAIL missing $file"
    exit 1
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $odb_file

# The SPEF names its own hierarchy divider, which must be set while it is
# read and restored after.
set divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
sta::set_path_divider $divider
read_spef $spef_file
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_file

# The activity file keeps its figures in the namespace of the sign-off
# command, which a plain session does not have.
namespace eval ::so {}
source $activity_file

proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# CONNECTIONS
# Every signal pin of every instance and every port, for the clock trace
# and the unit of each cell that the flow inserted. A port has no instance
# name, and an instance with no signal pin has one row with no pin.
set table [open $out_dir/pins.tsv w]
puts $table "instance\tcell\tkind\tpin\tdirection\tnet"
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  set prefix "$name\t[$master getName]\t[$master getType]"
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
    puts $table "$prefix\t[[$iterm getMTerm] getName]\t$direction\t[string map {\\ {}} [$net getName]]"
    incr pins
  }
  if {!$pins} {
    puts $table "$prefix\t\t\t"
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set direction [string tolower [$bterm getIoType]]
  puts $table "\t\tPORT\t[$bterm getName]\t$direction\t[string map {\\ {}} [$net getName]]"
}
close $table

# REGISTERS AS RECORDED
set registers {}
foreach inst [all_registers -cells] {
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  lappend registers $inst
}
set recorded {}
foreach inst $registers {
  lappend recorded [sta::instance_power $inst [sta::cmd_scene]]
}

# DATA PINS HELD
# Every register pin but the clock keeps its recorded duty, so that the
# clock pin's state-dependent tables are weighted as in the full run, and
# only its transitions are removed. The duties are all read before any is
# set, because each read after a change propagates the activity again.
set duties {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq "CLK" || [$pin net] eq "NULL"} continue
    lappend duties $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $duties {
  set_power_activity -pins $pin -density 0 -duty $duty
}
set held [expr {[llength $duties] / 2}]

set table [open $out_dir/registers.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_internal_w"
foreach inst $registers power $recorded {
  set clock_only [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [plain $inst] [get_property $inst ref_name] {*}$power [lindex $clock_only 0]] \t]
}
close $table
puts "POWER REGISTERS PASS [llength $registers] registers, $held data pins held"
