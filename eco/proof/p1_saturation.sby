[tasks]
prove
reach
unsaturated

[options]
prove:       mode prove
prove:       depth 4
reach:       mode cover
reach:       depth 72
unsaturated: mode bmc
unsaturated: depth 12

[engines]
smtbmc yices

[script]
prove:       read_slang --top p1_saturation p1_saturation.sv tfm_classify.sv
reach:       read_slang --top p1_saturation p1_saturation.sv tfm_classify.sv
unsaturated: read_slang --top p1_saturation p1_saturation.sv tfm_classify_unsaturated.sv
prep -top p1_saturation

[files]
p1_saturation.sv
rtl/tfm_classify.sv
rtl/tfm_classify_unsaturated.sv
