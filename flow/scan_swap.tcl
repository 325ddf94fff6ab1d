source flow/setup.tcl
read_stage_input

set scan_enable [[[block] findBTerm $scan_enable_port] getNet]
set scan_cell [[ord::get_db] findMaster $scan_master]

# scan flops
# scan_replace fails on this kit, so each flop is rebuilt as a scan flop of the same name, on
# the same D, CLK and QN nets. The scan flop has QN only, so the chains invert at every stage.
set swapped 0
foreach inst [[block] getInsts] {
  if {![string match $scan_swap_masters [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create [block] $scan_cell $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to $scan_master"

# clock gate test enables
# Synthesis ties the test enable of the gates that it infers low. In shift every gate must pass
# the clock, so each such test enable moves to scan_en.
set moved 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![string match $clock_gate_masters [$master getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr moved
}
puts "scan: $moved clock gate test enables moved to $scan_enable_port"

global_connect
write_db $::env(STAGE_OUTPUT)
