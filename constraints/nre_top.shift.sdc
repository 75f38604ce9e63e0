# nre_top constraints in scan shift: both clocks at 100 MHz, scan_en and scan_mode high

set nre_mode shift
source constraints/nre_top.func.sdc
