# ---------------------------------------------------------------------------
# register_groups.tcl
# Top registers up to the synthesis clock-gating pass
# ---------------------------------------------------------------------------
# The steps are those of flow/common/synth.tcl, with the partition, the
# SRAMs and the clock gate cell as black boxes, so that the registers group
# as synthesis gates them.
yosys -import
set out $::env(GROUPS_OUT)

read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top imc_top \
  --blackboxed-module imc_lane --blackboxed-module fakeram_256x128 \
  --blackboxed-module fakeram_256x64 --blackboxed-module ICGx1_ASAP7_75t_R \
  {*}$::env(GROUPS_FILES)
setattr -unset init
hierarchy -check -top imc_top
opt_clean -purge

# ---------------------------------------------------------------------------
# Coarse and fine synthesis, units kept
# ---------------------------------------------------------------------------
foreach unit $::env(GROUPS_UNITS) {
  setattr -mod -set keep_hierarchy 1 "$unit\$*"
}
synth -top imc_top -flatten -run :fine {*}$::env(GROUPS_SYNTH_ARGS)
synth -top imc_top -run fine:check {*}$::env(GROUPS_SYNTH_ARGS)
chformal -remove
delete t:\$print
renames -wire
opt -purge
write_json $out/before.json

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(GROUPS_MIN_FLOPS)
write_json $out/gated.json
