# RECONV_CTRL and the HOLD_OFF mask, from spare cells

# Register index 13 (0x034) joins the slave's register addresses: the
# decode compares the address with 10, so index bit 2 reads as 0 there for
# index 13 alone, and 13 passes as 9 would. The captured index is untouched.
set address_bits {}
foreach bit {2 3 4 5} {
  lappend address_bits [eco_port_net "ahb_haddr\[$bit\]"]
}
lassign $address_bits index0 index1 index2 index3
set index_register [eco_register {u_reg_slave.data_index[2]}]
set decode ""
foreach iterm [$index2 getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set feeds_index 0
  set nets [list [[eco_output [$iterm getInst]] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $index_register} {
        set feeds_index 1
      } elseif {[$load isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[eco_output $inst] getNet]
      }
    }
  }
  if {!$feeds_index} {
    if {$decode ne ""} {
      error "index bit 2 feeds more than one decode gate"
    }
    set decode $iterm
  }
}
set slave_anchor [list [$decode getInst]]
set odd_high [eco_net eco_index_odd_high_n]
set masked_low [eco_net eco_index2_masked_n]
set masked [eco_net eco_index2_masked]
eco_use [eco_spare NAND2x1 $slave_anchor] [list A $index3 B $index0] $odd_high
eco_use [eco_spare OAI21x1 $slave_anchor] [list A1 $odd_high A2 $index1 B $index2] $masked_low
eco_use [eco_spare INVx1 $slave_anchor] [list A $masked_low] $masked
eco_rewire [$decode getInst] [[$decode getMTerm] getName] $masked

# Write and read decode in the core domain. The slave passes no index from
# 12 up but 13, so index bits 3 and 2 select RECONV_CTRL.
set access_n [[eco_output [eco_register u_reg_core.access]] getNet]
set write_n [[eco_output [eco_register u_reg_core.access_write]] getNet]
set index {}
foreach bit {0 1 2 3} {
  lappend index [eco_inverted [[eco_output [eco_register "u_reg_core.access_index\[$bit\]"]] getNet]]
}
set data0 [eco_inverted [[eco_output [eco_register {u_reg_core.access_data[0]}]] getNet]]
set access [eco_inverted $access_n]
set write_access_n [eco_gate OR2* [list $write_n $access_n]]
set read_access [eco_gate AND2* [list $write_n $access]]
set read_register [eco_register {u_reg_core.read_data[0]}]
set core_anchor [list [eco_register {u_reg_core.access_index[2]}] [eco_register {u_reg_core.access_index[3]}]]

set select_n [eco_net eco_reconv_ctrl_select_n]
set write_enable [eco_net eco_reconv_ctrl_write]
eco_use [eco_spare NAND2x1 $core_anchor] [list A [lindex $index 3] B [lindex $index 2]] $select_n
eco_use [eco_spare NOR2x1 $core_anchor] [list A $write_access_n B $select_n] $write_enable

# HOLD_OFF: a spare flop of the core clock, its reset from its own NOR2.
# The flop holds HOLD_OFF, so its inverted output is the mask.
set flop [eco_spare SDFHx1 $core_anchor {spare_*_flop1}]
if {[clock_source $flop] ne "core_clk"} {
  error "[$flop getName] is not on core_clk"
}
set hold_off_n [[eco_output $flop] getNet]
regexp {^(spare_[0-9]+)_} [$flop getName] -> flop_group
set reset_gate [$eco_block findInst ${flop_group}_flop1_reset]
set core_reset [[eco_output [eco_register u_core_reset_sync.u_sync.q]] getNet]
set kept [eco_net eco_hold_off_kept]
set next_n [eco_net eco_hold_off_next_n]
set next [eco_net eco_hold_off_next]
eco_use [eco_spare NOR2x1 [list $flop]] [list A $write_enable B $hold_off_n] $kept
eco_use [eco_spare AOI21x1 [list $flop]] [list A1 $write_enable A2 $data0 B $kept] $next_n
eco_use $reset_gate [list A $core_reset B $next_n] $next
eco_rewire $flop D $next
lappend eco_used $flop

# Read back: bit 0 of the read data takes HOLD_OFF, the other bits being 0 there
set read_old [eco_pin_net $read_register D]
set read_hit [eco_net eco_reconv_ctrl_read]
set read_next_n [eco_net eco_read_data0_next_n]
set read_next [eco_net eco_read_data0_next]
eco_use [eco_spare NOR2x1 [list $read_register]] [list A $select_n B $hold_off_n] $read_hit
eco_use [eco_spare AOI21x1 [list $read_register]] [list A1 $read_access A2 $read_hit B $read_old] $read_next_n
eco_use [eco_spare INVx1 [list $read_register]] [list A $read_next_n] $read_next
eco_rewire $read_register D $read_next

# Mask the hold bit of each port's operation register, held inverted, so
# the stage stores NOT hold OR HOLD_OFF
set ports {}
for {set port 0} {$port < 4} {incr port} {
  lappend ports [eco_register "u_ownership.g_port\[$port\].op_inverted\[259\]"]
}
set mask [eco_net eco_hold_off_n_ports]
eco_use [eco_spare BUFx2 [concat [list $flop] $ports]] [list A $hold_off_n] $mask
foreach register $ports {
  set hold_n [eco_pin_net $register D]
  set source [eco_driver $hold_n]
  if {$source eq "" || ![regexp {u_ingress\.main_flit} [$source getName]]} {
    error "[$register getName] is not fed by its ingress flit"
  }
  regexp {g_port\\?\[([0-9])\\?\]} [$register getName] -> port
  set hold [eco_net eco_hold_$port]
  set masked_hold [eco_net eco_hold_masked_n_$port]
  eco_use [eco_spare INVx1 [list $register]] [list A $hold_n] $hold
  eco_use [eco_spare NAND2x1 [list $register]] [list A $hold B $mask] $masked_hold
  eco_rewire $register D $masked_hold
}
