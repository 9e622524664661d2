# A tree database whose clock net carries a non-default rule, and a copy that lost it
lassign $argv placed tree lost
read_db $placed
set block [ord::get_db_block]
set clock [$block findNet clk]
if {$clock eq "NULL"} { error "no net clk in $placed" }
$clock setSigType CLOCK
create_ndr -name CLOCK_DOUBLE -spacing {met1:met5 0.28} -width {met1:met5 0.28}
$clock setNonDefaultRule [$block findNonDefaultRule CLOCK_DOUBLE]
write_db $tree
$clock setNonDefaultRule NULL
write_db $lost
