source flow/settings.tcl
source flow/helpers.tcl

# the first clock gate copy moved onto another gate's enable
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set copy ""
foreach inst $gates {
  if {[regexp {^(.*)_[A-Za-z]+_(west|east)$} [$inst getName] -> name] && [$block findInst $name] ne "NULL"} {
    set copy $inst
    break
  }
}
if {$copy eq ""} {
  error "no clock gate copy in the layout"
}
foreach inst $gates {
  if {![string match [$copy getName]* [$inst getName]] && ![string match *capture* [$inst getName]]} {
    set other [[$inst findITerm GATE] getNet]
    break
  }
}
[$copy findITerm GATE] disconnect
[$copy findITerm GATE] connect $other
puts "copy [$copy getName] moved onto the enable of [$inst getName]"
write_db $::env(STAGE_OUT)
