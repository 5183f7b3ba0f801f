# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_enable] getNet]

# Replace each plain flop by the scan flop of the same drive, edge and Vt.
# SDFH and SDFL have QN only, like the flops they replace, so the logic keeps its sense.
# The clock mux and the reset synchronizers use set/reset flops, which have no scan twin and stay plain.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge drive flavor]} {
        incr kept
        continue
    }
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_shift"]
    }
    odb::dbInst_destroy $inst

    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm QN] connect $output
    [$scan_flop findITerm SE] connect $scan_enable

    # Loop the shift input to the flop's own output until the chains are stitched after placement
    [$scan_flop findITerm SI] connect $output
    incr swapped
}
utl::info FLW 920 "Scan swap: $swapped flops replaced by scan flops, $kept set/reset flops kept."
