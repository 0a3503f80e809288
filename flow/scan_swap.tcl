# Scan flop swap, after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every DFFHQNx1 becomes the SDFHx1 of its threshold flavour, under the same
# name. The masters differ in their pins, so the flop is made anew rather
# than swapped. SI stays open until the chains are stitched after the first
# global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} $master -> flavour]} continue

    set name [$inst getName]
    set pins {}
    foreach pin {CLK D QN} {
        dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
    dict for {pin net} $pins {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops replaced"

# A register that is left without a scan twin would be missing from every chain
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL|SDFHx[2-4])} $master]} {
        error "[$inst getName] ($master) has no place in the scan chains"
    }
}
