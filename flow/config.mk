TOP := fgm_packer
FLOW_THREADS ?= 8
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
