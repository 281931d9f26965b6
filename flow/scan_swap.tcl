# Scan flip-flops: every DFFHQN becomes the SDFH of the same drive and threshold
source flow/setup.tcl
set build $::env(BUILD_DIR)

read_db $build/pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFH has the same QN output, so the functional netlist keeps its polarity. SI stays open until
# the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set pins {}
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { lappend pins $pin $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# Every register must now be a scan flip-flop. Clock gates and macros belong to no chain.
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} { lappend plain "[$inst getName] ($master)" }
}
if {[llength $plain]} { error "[llength $plain] registers have no scan twin: [lrange $plain 0 9]" }
puts "scan: $swapped flip-flops swapped for their scan twins"
global_connect

write_db $build/scan.odb
write_def $build/scan.def
