# Small layout picture for the run records: SNAPSHOT_DB and SNAPSHOT_PNG, optional SNAPSHOT_RESOLUTION in um a pixel.
source flow/common/report.tcl
read_db $::env(SNAPSHOT_DB)
set resolution [expr {[info exists ::env(SNAPSHOT_RESOLUTION)] ? $::env(SNAPSHOT_RESOLUTION) : 0.4}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Pins false} $::env(SNAPSHOT_PNG)
