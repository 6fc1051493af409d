read_slang -f @OUT@/files.f --top @REFERENCE@ --top @CANDIDATE@ -G K=@K@
setattr -mod -unset top
proc
flatten
opt_clean

# clock gates as enables of flops on clk, then one step a clock edge
# The enable that a gate latches while clk is low is the one its flops see at the edge, so the undefined value that
# stands for the closed latch is dropped, and clk must then drive clock pins alone.
formalff -declockgate
opt_expr -mux_undef
opt_clean
select -assert-none t:$dlatch
select -assert-none w:clk %co t:* %i t:$dff t:$dffe %u %d
select -assert-none t:$dff t:$dffe %u w:clk %co:+[CLK] %d
formalff -clk2ff
select -assert-none t:$dff t:$dffe %u
opt -fast

# pairing by name: ports, flops and the wrappers' correspondence wires
select -set kept i:* o:* t:$ff %co:+[Q] @PAIRED@
rename -hide w:* @kept %d
equiv_make @REFERENCE@ @CANDIDATE@ equiv
hierarchy -top equiv
opt_clean
tee -q -o @OUT@/pairs.txt equiv_status

# every pairing at one edge gives every pairing at the next, after cells of one kind on paired inputs are paired
# where the two designs share their structure
@STRUCT@
equiv_induct -seq 1
tee -o @OUT@/status.txt equiv_status -assert
