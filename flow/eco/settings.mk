# the change and its sources
ECO_NAME := vnle_top_eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch eco/xprop.patch
ECO_LOGIC_MODULE := vnle_status_logic

# edit
ECO_PATCH_PREFIX := eco_status_
ECO_STATUS_FLOP_MASTER := SDFHx1_ASAP7_75t_L
