# A tree database whose clock nets carry a non-default rule, a copy whose
# clock lost it, and two copies without the ruled stage net: one names it as
# removed with its stage, the other does not
lassign $argv placed tree lost removed dropped
read_db $placed
set block [ord::get_db_block]
set clock [$block findNet clk]
if {$clock eq "NULL"} { error "no net clk in $placed" }
$clock setSigType CLOCK
create_ndr -name CLOCK_DOUBLE -spacing {met1:met5 0.28} -width {met1:met5 0.28}
set rule [$block findNonDefaultRule CLOCK_DOUBLE]
$clock setNonDefaultRule $rule
set stage [odb::dbNet_create $block clk_stage]
$stage setSigType CLOCK
$stage setNonDefaultRule $rule
write_db $tree
odb::dbNet_destroy $stage
odb::dbStringProperty_create $block clock_stages_removed clk_stage
write_db $removed
odb::dbProperty_destroy [odb::dbStringProperty_find $block clock_stages_removed]
write_db $dropped
$clock setNonDefaultRule NULL
write_db $lost
