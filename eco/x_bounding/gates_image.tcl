# Picture of the read-data gates in the A0 and B0 channel
read_db $::env(IMAGE_ODB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {M2 M3 M4} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible true

# Highlight the gates and the hold tree
select -type Inst -name {*read_gate*} -highlight 0
select -type Inst -name {fanout_read_hold_n*} -highlight 1
save_image -area {26 108 78 156} -width 900 $::env(IMAGE_PNG)
exit
