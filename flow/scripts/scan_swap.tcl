# Scan enable hookup
# Synthesis mapped every register to SDFHx1 and every inferred clock gate with SE
# unconnected. Both take scan_en now. SI stays unconnected until the chains are
# stitched.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set registers 0
set gates 0
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]

  # Connect SE of scan registers and clock gates
  if {[string match SDFH*_ASAP7_75t_* $master_name] || [string match ICGx*_ASAP7_75t_* $master_name]} {
    set enable [$inst findITerm SE]
    if {[$enable getNet] != $scan_enable} {
      $enable disconnect
      $enable connect $scan_enable
      if {[string match SDFH* $master_name]} {
        incr registers
      } else {
        incr gates
      }
    }
    continue
  }

  # Count registers left outside the chains
  if {![$master isBlock] && [$master isSequential]} {
    incr plain
  }
}
puts "Scan enable: $registers registers and $gates clock gates to scan_en, $plain registers without scan"
