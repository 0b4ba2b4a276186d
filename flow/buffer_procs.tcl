# A buffer of the given master at (x, y), driven from net, that takes over
# the given load pins on a net of its own.
proc buffer_loads {master name net_name x y net loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block $net_name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  return $buffer
}

# A driver that cannot be resized (a gate with no stronger variant, a
# register or an SRAM output) gets an sg13g2_buf_4 beside it that takes over
# all of its net's loads. In the eighth full pass four rounds left 16 slew
# pins on the outputs of sg13g2_o21ai_1 and sg13g2_a21oi_2 gates in the point
# store and 4 capacitance pins on a register and three SRAM outputs:
# repair_design judges those nets from placement estimates, on which they
# pass. Nets of clocks and supplies, held nets and nets that reach a port
# are left.
# A pad's core-side output is buffered too, by an sg13g2_buf_16 at the core
# edge nearest its pin. In the ninth full pass the scan-enable input pad drove
# its core net, 2,240 um of wire to three fanout buffers spread over the core,
# at 1.22 ns of slew against its 1.20 ns limit, and this stage left it
# because the pad could not be resized; its own output then sees one short
# wire and one buffer input.
proc buffer_driver_output {inst outputs index {prefix eco_drive_buffer}} {
  set block [ord::get_db_block]
  set master_name sg13g2_buf_4
  set pad [string match PAD* [[$inst getMaster] getType]]
  if {$pad} {
    set master_name sg13g2_buf_16
    set prefix pad_drive_buffer
  }
  set count 0
  foreach output $outputs {
    set net [$output getNet]
    if {[$net getSigType] eq "CLOCK" || [$net isSpecial] || [$net isDoNotTouch]
        || [llength [$net getBTerms]] > 0} {
      puts "eco: [$inst getName]/[[$output getMTerm] getName] is on a clock, held or port net, left"
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output && [$iterm getIoType] eq "INPUT" && ![[$iterm getInst] isDoNotTouch]} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      continue
    }
    set name ${prefix}_$index
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
      set name ${prefix}_[incr index]
    }
    incr index
    lassign [$output getAvgXY] found x y
    if {$pad} {
      set core [$block getCoreArea]
      set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    }
    buffer_loads [[ord::get_db] findMaster $master_name] $name ${name}_net $x $y $net $loads
    puts "eco: [$inst getName]/[[$output getMTerm] getName] drives [llength $loads] loads through $name"
    incr count
  }
  return $count
}
