# Scan flops: every DFFHQN becomes the SDFH of its drive and Vt, by odb

source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
        if {[regexp {^(DFF|ASYNC|DHL|DLL)} $master_name]} {
            error "flop [$inst getName] is a $master_name, which has no scan twin"
        }
        continue
    }

    # SDFH has the same CLK, D and QN pins and adds SE and SI, so the cell is
    # rebuilt under its old name rather than swapped in place.
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

source flow/save.tcl
