TOP := fgm_packer
FLOW_THREADS ?= 8
# the core clock period in ps, which the constraints of both modes read: 870 for the 1.15 GHz grade, 800 for the
# 1.25 GHz grade. The flow builds the one layout of both grades at 800.
CORE_PERIOD ?= 800
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
