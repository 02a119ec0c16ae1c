# ============================================================================
# port_buffers.tcl
# Buffers between ports and logic
# ============================================================================
# Every port whose net reaches a cell other than a buffer or inverter gets
# a buffer of its own, registers included. The buffers stay free for repair
# to size, and a repair may also take one out and join the port to logic
# again, so the stages call this after each repair.

proc buffer_logic_ports {} {
    set block [ord::get_db_block]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk ring_clk}} continue
        set logic 0
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
        }
        if {!$logic} continue

        if {[$bterm getIoType] eq "INPUT"} {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
                -buffer_name port_buffer -net_name port_net
        } else {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_ports [$bterm getName]] \
                -buffer_name port_buffer -net_name port_net
        }
        incr count
    }
    puts "Port buffers inserted: $count"
}
