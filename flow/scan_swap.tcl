# SCAN FLOPS
# Every flop with a scan twin is rebuilt as that twin under the same name. Flops with an asynchronous reset have none
# and stay off the chains. The twins store the same QN, with SE from scan_en; SI is joined when the chains are stitched.
set twins [dict create {*}$::env(SCAN_TWINS)]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(.*)$} $name -> base vt] || ![dict exists $twins $base]} continue
    set twin [$db findMaster "[dict get $twins $base]_ASAP7_75t_$vt"]
    set pins {}
    foreach pin {CLK D QN} {
        dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $pins {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flops swapped for their scan twins"
