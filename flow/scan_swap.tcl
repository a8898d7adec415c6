# ===========================================================================
# scan_swap.tcl
# Flip-flops to scan flip-flops, scan enable connected
# ===========================================================================

source flow/common.tcl
source flow/scan_cells.tcl

read_stage 4_pdn

set db [ord::get_db]
set scan_enable [[[block] findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_swap: scan_en drives no net" }

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# A scan twin has the pins of its flop plus SCD and SCE, so each flop is rebuilt under its own name on the
# twin and its nets are moved across. SCD stays open until the chains are stitched.
set swapped 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} continue
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} { error "scan_swap: no scan twin $twin for [$inst getName]" }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create [block] $twin_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
global_connect

puts "scan_swap: $swapped flops swapped"
set report [open [report_file 5_scan_swap] w]
puts $report "swapped          $swapped"
close $report

write_stage 5_scan_swap
write_def $build_dir/5_scan_swap.def
