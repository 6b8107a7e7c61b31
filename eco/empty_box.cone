# Empty-box cull of release 1.3 on release 1.2's layout, built from spare cells
#
# The box test reads the box fields of the pipe's last register, whose flops
# give only QN, so every input is the inverse of a QN net. The new term keep
# takes the place of the culled flop's QN at the push gate's pin B. That net
# keeps one other load, the scan input of the next flop on its chain.

source rtl/box_empty.sv
budget 300
target 390

input xmin[11:0] ~ view_stage.rec_data[347:336]$_DFF_P_ QN
input ymin[11:0] ~ view_stage.rec_data[359:348]$_DFF_P_ QN
input xmax[11:0] ~ view_stage.rec_data[371:360]$_DFF_P_ QN
input ymax[11:0] ~ view_stage.rec_data[383:372]$_DFF_P_ QN
input culled ~ view_stage.rec_culled$_DFF_P_ QN

logic empty = box_empty(xmin, ymin, xmax, ymax)
output keep = ~culled & ~empty

attach keep _35194_ B replacing culled
stays culled view_stage.rec_data[16]$_DFF_P_ SI
