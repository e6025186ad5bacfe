# ============================================================================
# liberty_pins.tcl : pins of one Liberty cell as the timer reads them
# ============================================================================
# Run in sta with VGB_LIBERTY and VGB_CELL set. Prints one line a pin bit,
# then "cell NAME pins COUNT", and exits 1 when the file or cell won't read.

if {[catch {read_liberty $::env(VGB_LIBERTY)} message]} {
    puts "error: $message"
    exit 1
}

set cells [get_lib_cells -quiet */$::env(VGB_CELL)]
if {[llength $cells] != 1} {
    puts "error: [llength $cells] cells named $::env(VGB_CELL)"
    exit 1
}
set cell [lindex $cells 0]

set count 0
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
        set bits [$port member_iterator]
        while {[$bits has_next]} {
            set bit [$bits next]
            puts "pin [get_name $bit] [get_property $bit direction]"
            incr count
        }
        $bits finish
    } else {
        puts "pin [get_name $port] [get_property $port direction]"
        incr count
    }
}
$ports finish

puts "cell [get_name $cell] pins $count"
exit 0
