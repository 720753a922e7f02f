# Planted case: a chain of buffers in front of one pin, to make it late
# DATABASE=in.odb OUTPUT=out.odb INSTANCE=glob PIN=name BUFFERS=count openroad -no_init -exit buffer_chain.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set target ""
foreach inst [$block getInsts] {
  if {[string match $::env(INSTANCE) [$inst getName]]} {
    set target $inst
    break
  }
}
if {$target eq ""} {
  puts "no instance matches $::env(INSTANCE)"
  exit 1
}
set pin [$target findITerm $::env(PIN)]
set net [$pin getNet]
lassign [$target getLocation] x y

# The chain stands on the target's own place, so only its cells add delay.
$pin disconnect
set driver_net $net
for {set index 0} {$index < $::env(BUFFERS)} {incr index} {
  set cell [odb::dbInst_create $block $buffer planted_chain_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $driver_net
  set driver_net [odb::dbNet_create $block planted_chain_net_$index]
  [$cell findITerm Y] connect $driver_net
}
$pin connect $driver_net
puts "[$target getName]/$::env(PIN) now behind $::env(BUFFERS) buffers"
write_db $::env(OUTPUT)
