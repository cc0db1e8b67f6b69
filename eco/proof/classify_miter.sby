[tasks]
block_prove
scan_prove
block_cover
free_bmc

[options]
block_prove: mode prove
block_prove: depth 4
scan_prove:  mode prove
scan_prove:  depth 4
block_cover: mode cover
block_cover: depth 12
free_bmc:    mode bmc
free_bmc:    depth 24

[engines]
smtbmc yices

[script]
block_prove: read_slang -D FUNC_MODE -D BLOCK_RESET -D HELPERS --top classify_miter classify_miter.sv tfm_classify_original.sv tfm_classify_mutant.sv
scan_prove:  read_slang -D BLOCK_RESET -D HELPERS --top classify_miter classify_miter.sv tfm_classify_original.sv tfm_classify_mutant.sv
block_cover: read_slang -D FUNC_MODE -D BLOCK_RESET --top classify_miter classify_miter.sv tfm_classify_original.sv tfm_classify_mutant.sv
free_bmc:    read_slang -D FUNC_MODE --top classify_miter classify_miter.sv tfm_classify_original.sv tfm_classify_mutant.sv
prep -top classify_miter

[files]
classify_miter.sv
rtl/tfm_classify_original.sv
rtl/tfm_classify_mutant.sv
