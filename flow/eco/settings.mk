# release 2.2, a metal-only change on release 2.1's routed top: PHASE_OFF in CONTROL and REVISION 1
ECO_NAME := vnle_top_eco
ECO_BUILD := build/$(ECO_NAME)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_HASH := $(ECO_BUILD)/hash
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_SIGNOFF_CONFIG := signoff/vnle_top_eco.toml
ECO_SIGNOFF_NAME := vnle_top-eco

# the project's own checks on the changed top
# The revision values go INFO bit 7 first. Each spare in use lists the pins that the change connects, and every
# other pin of it stays on its cluster's tie net. The PHASE_OFF flop stays off the scan chains.
ECO_REVISION_VALUE := 0 0 0 1
ECO_SPARES_USED := spare_c30_flop0:CLK,D,QN spare_c30_ao0:A1,A2,B1,B2,Y spare_c30_nor0:A,B,Y \
	spare_c30_nand0:A,B,Y spare_c30_oai0:A1,A2,B,Y spare_c30_inv0:A,Y spare_c30_buf0:A,Y spare_c25_buf0:A,Y \
	spare_c22_ao0:A1,A2,Y
ECO_SCAN_EXCLUDE := $(TOP_SCAN_EXCLUDE)
# The equivalence checker pairs registers by name, so the spare flop that holds PHASE_OFF takes the name that
# synthesis of the patched RTL gives the register.
ECO_REGISTER_CELLS := spare_c30_flop0=u_core_registers.phase_off$$_SDFFE_PP0P_

# products of the change
ECO_HANDOFF := build/handoff-eco
ECO_CHECKS_OUT := build/checks-eco
ECO_FLAT_BUILD := build/flat-eco

# edit
# The PHASE_OFF flop's clock leaf is read_data[1]'s, which has the most hold to spare of the leaves within 15 um of
# the flop, so the short read-back path launches and captures on one leaf.
ECO_CLOCK_LEAF := clknet_leaf_59_clk
# Every sink of the PHASE_OFF flop's clock leaf keeps the macro's hold margin, estimated before detailed routing.
ECO_HOLD_REQUIRED := 5
