read_db $::env(CASE_IN)
set block [ord::get_db_block]

# REGISTER BEHIND MSG_CREDIT[0]
set net [[$block findBTerm {msg_credit[0]}] getNet]
set register ""
for {set depth 0} {$depth < 8 && $register eq ""} {incr depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set register $inst
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
}
if {$register eq ""} {
  error "clock_bypass: no register found behind msg_credit\[0\]"
}

# CLOCK FROM THE PORT, PAST THE TREE
set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm core_clk] getNet]
puts "clock_bypass: [$register getName] now clocked straight from the core_clk port"
write_db $::env(CASE_OUT)
