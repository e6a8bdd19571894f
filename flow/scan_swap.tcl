# Scan flops in place of the synthesized ones

# scan_replace crashes on this kit, so each flop is rebuilt by hand: a scan twin under the same name on the
# same nets, with SE on scan_en. SI stays open until the chains are stitched after the first placement.
source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set domain [$block findGroup PD_SW]

set flops {}
foreach inst [$block getInsts] {
  if {[scan_twin [[$inst getMaster] getName]] ne ""} {
    lappend flops $inst
  }
}

set swapped 0
set inverted 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_term [$inst findITerm QN]
  set inverting 1
  if {$output_term eq "NULL"} {
    set output_term [$inst findITerm Q]
    set inverting 0
  }
  set output_net [$output_term getNet]
  set fenced [in_switched_group $name]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} [list CLK $clock_net D $data_net] {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  if {$fenced} {
    $domain addInst $flop
  }

  # A Q flop keeps its output net through an inverter on the twin's QN.
  if {$inverting} {
    if {$output_net ne "NULL"} {
      [$flop findITerm QN] connect $output_net
    }
  } else {
    set inverted_net [odb::dbNet_create $block "${name}_qn"]
    [$flop findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] "${name}_q_inv"]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output_net
    if {$fenced} {
      $domain addInst $inverter
    }
    incr inverted
  }
  incr swapped
}
puts "scan_swap: $swapped flops swapped for SDFH, $inverted of them with an inverter for Q"
