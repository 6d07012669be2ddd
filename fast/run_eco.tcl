# Fast grade timing closure on the routed layout

source fast/settings.tcl
source flow/setup.tcl
source flow/stages.tcl
source compact/merger_hold.tcl
source lowpower/port_buffers.tcl
read_db $build_dir/route/$top.odb
# Extract the routed wires before the constraints are read, so that the port budgets count from
# the registers' mean clock arrival on extracted wires, as sign-off counts it
set_wire_estimates
read_extracted_parasitics $build_dir/route
read_tree_constraints

keep_port_buffers 0

# Keep each input port's diode on the port's net
# The closure's setup repair on the grade moved merger_read's diode behind a buffer of its own, which
# left the port with no diode in the abstract, so the nets of the ports with a diode are kept as built.
set kept_port_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            $net setDoNotTouch 1
            incr kept_port_nets
            break
        }
    }
}
puts "Port buffers: $kept_port_nets input port nets with a diode kept from repair"

source deep/sram_clocks.tcl
source fast/clock_taps.tcl
tune_clocks

source fast/spare_keepouts.tcl
relieve_full_taps
source flow/eco.tcl
source fast/sram_retune.tcl
keep_port_buffers 0
