# Timing views

# Read the mission constraints with the port drivers and loads of common.sdc ignored, since the
# SoC's own drivers and loads take their place in the model. OpenSTA cannot remove a driving
# cell, and a port load is folded into the parasitics at the first timing update, inside
# func.sdc, so a later set_load 0 does not reach it. Route-5's slow model read 12 to 14 ps
# high on every clock-to-output arc that way.
foreach command {set_driving_cell set_load} {
    rename $command views_$command
    proc $command {args} {}
}
try {
    source constraints/func.sdc
} finally {
    foreach command {set_driving_cell set_load} {
        rename $command {}
        rename views_$command $command
    }
}
