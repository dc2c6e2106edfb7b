# deliberate test bug, the clk buffer driving the most leaf buffers made the smallest buffer
set database build/flow/results/asap7/tile_binner/base/6_final.odb
if {[info exists ::env(FAULT_DB)]} {
  set database $::env(FAULT_DB)
}
read_db $database
set block [ord::get_db_block]

# branch buffers below the root whose loads are all clock buffers
set branch ""
set most 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [string match clkbuf_0_* $name] || [string match clkbuf_leaf_* $name]
      || [string match *ctl_clk $name]} {
    continue
  }
  set loads 0
  set buffers 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[string match clkbuf_* [[$iterm getInst] getName]]} {
        incr buffers
      }
    }
  }
  if {$loads == $buffers && $loads > $most} {
    set branch $inst
    set most $loads
  }
}
if {$branch eq ""} {
  utl::error FLW 911 "no clk branch buffer in $database"
}

set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
puts "[$branch getName] ([[$branch getMaster] getName], $most clock buffers) becomes [$weak getName]"
$branch swapMaster $weak
write_db $database
