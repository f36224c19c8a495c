# Wire parasitics of the kit, then the price of speed in laypnr's repairs for the
# 900 MHz grade. The layout stages source this file, which flow/g900/settings.tcl
# names as the RC script, after each database is read.
#
# At the default price (1% of period worth 1.2% of area) the grade's repairs after
# the tree and on global routes stopped at misses over 4% of the period with
# 6,600 um2 of the core free (RSZ-9933, RSZ-9962). Cell area is no target of the
# grade, so 1% of period is priced at 20% of area.
source $platform_dir/setRC.tcl
set_opt_config -area_per_period 20
