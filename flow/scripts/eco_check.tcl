# Router's checker on part of a routed database, in a session of its own
# DATABASE=... BOX="x1 y1 x2 y2" (dbu) REPORT=... openroad -no_init -exit eco_check.tcl

read_db $::env(DATABASE)
drt::check_drc -box $::env(BOX) -output_file $::env(REPORT) -marker_name eco_check
