# B0 Rx credit threshold from spares

source [file dirname [info script]]/patch.tcl
set out_dir $::env(B0_OUT)
file mkdir $out_dir
read_db $::env(B0_A0_DB)
source $::env(B0_SOURCES)
b0_collect_spares

# Find the credit register of each port
set credits {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_port(\d+)\.u_rx_link\.rx_credit} [$inst getName] -> port]} {
    lappend credits $port $inst
  }
}
if {[llength $credits] != 4} {
  error "b0: expected two Rx credit registers, found [expr {[llength $credits] / 2}]"
}

# Credit needs free_beats_next >= 132 as well as A0's condition, which
# already holds free_beats_next >= 66, so the new compare is ANDed onto the
# logic that feeds the register. The hold buffers in front of it stay.
foreach {port register} $credits {
  set anchor [b0_centre [list $register]]
  set free {}
  foreach bit {2 3 4 5 6 7 8 9} {
    dict set free $bit [b0_net $b0_source($port,free,$bit)]
  }
  lassign [b0_logic_source [$register findITerm D]] credit_a0 credit_pin
  puts "b0: port $port credit logic [$credit_a0 getName] feeds [[$credit_pin getInst] getName]/[[$credit_pin getMTerm] getName]"

  # Compare free_beats_next >= 132: bit 9 or 8, or bit 7 with any of bits 6 to 2
  set none_65 [b0_gate NOR2 [list [dict get $free 6] [dict get $free 5]] $anchor rx${port}_none_6_5]
  set none_43 [b0_gate NOR2 [list [dict get $free 4] [dict get $free 3]] $anchor rx${port}_none_4_3]
  set any_63 [b0_gate NAND2 [list $none_65 $none_43] $anchor rx${port}_any_6_3]
  set below_128 [b0_gate OAI21 [list $any_63 [dict get $free 2] [dict get $free 7]] $anchor rx${port}_low_7]
  set none_98 [b0_gate NOR2 [list [dict get $free 9] [dict get $free 8]] $anchor rx${port}_none_9_8]

  # Join it to A0's credit condition
  set credit_a0_low [b0_gate INV [list $credit_a0] $anchor rx${port}_credit_a0_low]
  set credit [b0_gate AOI21 [list $none_98 $below_128 $credit_a0_low] $anchor rx${port}_credit]
  b0_rewire $credit_pin $credit
}

b0_finish b0_rx_credit $out_dir
write_db $out_dir/6_1_patch.odb
write_verilog $out_dir/6_1_patch.v
write_def $out_dir/6_1_patch.def
