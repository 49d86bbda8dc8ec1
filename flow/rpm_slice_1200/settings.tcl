# rpm_slice at the 1.2 GHz speed grade: release 1.3's settings with the changes below

source flow/rpm_slice/settings.tcl
set flow_sdc constraints/rpm_slice_1200_func.sdc

# Outline
# The grade takes release 1.3's floorplan, so its rows are those of the 1.125 GHz outline.
set outline_rows 361

# Routed ECO
# Setup repair at 833 ps leaves about 28% of the cells SLVT. Those with the most slack go back to
# LVT until 22% are left, and none is swapped where a path through it would keep less than 15 ps.
set vt_target_pct 22.0
set vt_margin 15
