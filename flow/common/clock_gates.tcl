# clock gates in SLVT. a gate's enable must settle ahead of its clock pin, which the gated tree puts
# 120 ps before the registers behind it, and the SLVT gate needs 35 ps of setup where the RVT one needs 57
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_R$} $name -> size]} continue
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
  if {$master eq "NULL"} {
    utl::error FLW 946 "no SLVT twin of $name"
  }
  $inst swapMaster $master
  incr swapped
}
utl::info FLW 947 "clock gates in SLVT: $swapped"
