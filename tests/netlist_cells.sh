# ---------------------------------------------------------------------------
# netlist_cells.sh
# Cell and SRAM models for netlist simulation
# ---------------------------------------------------------------------------
# Sourced from the project root. netlist_cells OUT writes OUT/asap7_cells.v
# and delayed copies of the SRAM models into OUT, and sets netlist_models to
# the list of files to simulate with the netlists.
netlist_cells() {
    local out=$1
    local kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
    local ram

    # The kit's cell models exist for RVT only. The L and SL flavours are
    # the same functions, so the models are copied under their names, and
    # the UDPs that every file repeats are kept once.
    awk 'FNR == 1 { file++ } /^primitive/ { skip = (file > 1) } !skip { print } /^endprimitive/ { skip = 0 }' \
        "$kit"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v "$kit"/asap7sc7p5t_AO_RVT_TT_201020.v \
        "$kit"/asap7sc7p5t_OA_RVT_TT_201020.v "$kit"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
        "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$out/cells_R.v" || return 1

    # The clock buffers have no delay here, so a flop on a deeper branch of
    # the tree would take its neighbour's new value at the same edge. Every
    # flop, latch and SRAM output is therefore delayed by 5 ps, which is
    # less than the 10 ps after a core edge at which the bench reads status.
    sed -i -E -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.005) (\2, \3);/' \
        -e 's|^`timescale 1ns/10ps|`timescale 1ns/1ps|' "$out/cells_R.v"
    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$out/cells_R.v" > "$out/cells_body.v"
    {
        cat "$out/cells_R.v"
        sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g'  "$out/cells_body.v"
        sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$out/cells_body.v"
    } > "$out/asap7_cells.v" || return 1

    netlist_models=
    for ram in tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v; do
        { echo '`timescale 1ns/1ps'; sed 's/rd_out <= /rd_out <= #0.005 /' "$ram"; } > "$out/$(basename "$ram")" || return 1
        netlist_models="$netlist_models $out/$(basename "$ram")"
    done
    netlist_models="$netlist_models $out/asap7_cells.v"
}
