# Moves the clock pin of one spare flop off its tie-low net onto a net of
# its own, for the flow check's refusal test.
read_db $::env(UNTIE_IN)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_sdfhx1_0 [$inst getName]]} break
}
set clock [$inst findITerm CLK]
$clock disconnect
$clock connect [odb::dbNet_create [ord::get_db_block] spare_clock_untied]
puts "UNTIE: [$inst getName] CLK moved off its tie net"
write_db $::env(UNTIE_OUT)
