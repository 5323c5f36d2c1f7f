# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

set enable [$block findBTerm scan_en]
if {$enable eq "NULL" || [$enable getNet] eq "NULL"} { error "scan_swap: no scan_en net" }
set enable_net [$enable getNet]

# Replace every flop by its scan twin under the same name. The twin has
# the same function pins plus SCD and SCE; SCD is joined when the chains
# are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df[rsx]tp_[0-9])$} [$master getName] -> kind]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s$kind]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $enable_net
    incr swapped
}
puts "scan_swap: $swapped flops swapped to scan flops"
