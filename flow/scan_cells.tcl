# Every flop becomes its scan twin (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1 and
# so on) before the power grid is built, because the swap is not safe on a
# database that holds one. The twins have two more pins, so each flop is
# made anew under its own name and nets. The scan enables join scan_en now.
# The scan inputs stay open until the chains are stitched by location after
# global placement.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_master [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {$scan_master eq "NULL" || [$scan_master getName] eq [$master getName]} {
    continue
  }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped"
