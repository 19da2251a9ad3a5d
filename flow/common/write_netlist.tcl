# Netlist of a placed database, for the equivalence check

read_db $::env(NETLIST_DB)

# Taps, end caps and fillers carry no logic
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
puts "write_netlist: left out [join $physical {, }]"

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
