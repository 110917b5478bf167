read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

# every third logic cell swapped to its SLVT twin
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t)_(L|R)$} $name -> base] && [incr count] % 3 == 0} {
    set twin [$db findMaster ${base}_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

# M7 straps over the kept stripes
set m7 [[ord::get_db_tech] findLayer M7]
set net [$block findNet VSS]
set wire [odb::dbSWire_create $net ROUTED]
set die [$block getDieArea]
set pitch [ord::microns_to_dbu 0.576]
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $pitch} {
  odb::dbSBox_create $wire $m7 $x [$die yMin] [expr {$x + [ord::microns_to_dbu 0.5]}] [$die yMax] STRIPE
}

write_db $::env(OUTPUT)
