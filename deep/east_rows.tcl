# Rows east of the queue banks

# Remove the row pieces beside the east ends of the queue banks
# The strip east of the banks is wide enough in 1.3 to keep rows of its own, which would give the
# rows beside the banks two pieces each, and the bit-slice stage takes the orientation of each row
# from its place among all row pieces sorted by height. The strip east of bank 1 holds no cells in
# any case, and the rows east of bank 0 take about 14,000 um2.
set bank_x1 0
foreach inst [instances_of [lindex $sram_masters 2]] {
    set bank_x1 [expr {max($bank_x1, [[$inst getBBox] xMax])}]
}
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] xMin] >= $bank_x1} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "Floorplan: $removed row pieces east of the queue banks removed"
