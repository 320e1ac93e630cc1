foreach name {HANDOFF_DATABASE HANDOFF_NETLIST HANDOFF_PHYSICAL_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
read_db $::env(HANDOFF_DATABASE)

# PHYSICAL-ONLY CELLS
# Fill, decap, taps, end caps and antenna diodes, found by their class in the
# cell library.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
if {![llength $physical]} { error "the database holds no class of physical-only cell" }

set instances [[ord::get_db_block] getInsts]
set removed 0
foreach instance $instances {
    if {[[$instance getMaster] getName] in $physical} { incr removed }
}
puts "netlists: [llength $instances] instances, $removed of them physical-only ([join $physical])"

# NETLISTS
write_verilog $::env(HANDOFF_PHYSICAL_NETLIST)
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
