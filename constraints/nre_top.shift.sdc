# nre_top constraints in scan shift: both clocks at 100 MHz, scan_mode high and scan_en free

set nre_mode shift
source constraints/nre_top.func.sdc
