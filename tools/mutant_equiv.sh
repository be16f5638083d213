#!/bin/bash
# ----------------------------------------------------------------------
# mutant_equiv.sh
# Equivalence of a mutated RTL copy with its RTL
# ----------------------------------------------------------------------

# Arguments: the mutant's patch, the RTL folder it applies to, an empty
# output folder, the platform folder, the thread count and the wall budget
# of each proof in seconds (600 if not given). The patch's
# first lines name the unit that is proved, its reset and the inputs held
# constant, as "unit: NAME", "reset: {PORT: LEVEL}" and "constants:
# {PORT: VALUE}".
set -u
patch_file=$1
rtl_dir=$2
out=$3
platform=$4
threads=$5
budget=${6:-600}

unit=$(sed -n 's/^unit: *//p' "$patch_file" | head -1)
reset=$(sed -n 's/^reset: *//p' "$patch_file" | head -1)
constants=$(sed -n 's/^constants: *//p' "$patch_file" | head -1)
if [ -z "$unit" ] || [ -z "$reset" ] || [ -z "$constants" ]; then
    echo "mutant equivalence: $patch_file names no unit, reset or constants"
    exit 1
fi

# ======================================================================
# Copies, libraries and references
# ======================================================================

# The checker refuses inputs in its working folder, so they go one folder
# below it.
mkdir -p "$out/mutant/rtl" "$out/in/lib" || exit 1
cp "$rtl_dir"/*.sv "$out/mutant/rtl/" || exit 1
patch -d "$out/mutant" -p1 --no-backup-if-mismatch -r - < "$patch_file" > "$out/patch.log" 2>&1 || {
    cat "$out/patch.log"; echo "mutant equivalence: $patch_file does not apply"; exit 1; }

lib_names="asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    fakeram_256x128.lib fakeram_256x64.lib fakeregfile_128x64.lib"
lib_flags=""
lib_list=""
for name in $lib_names; do
    copy=in/lib/$(basename "$name" .gz)
    case $name in
        *.gz) zcat "$platform/lib/NLDM/$name" ;;
        *)    cat "$platform/lib/NLDM/$name" ;;
    esac > "$out/$copy" || exit 1
    lib_flags="$lib_flags --lib $out/$copy"
    lib_list="$lib_list${lib_list:+, }'$copy'"
done

for design in original mutant; do
    if [ $design = original ]; then
        sources=("$rtl_dir"/*.sv)
    else
        sources=("$out"/mutant/rtl/*.sv)
    fi
    gatesyn ref --top "$unit" $lib_flags -o "$out/in/${design}_ref.v" "${sources[@]}" \
        > "$out/${design}_ref.log" 2>&1 || { tail -5 "$out/${design}_ref.log"; exit 1; }
    gatesyn --top "$unit" $lib_flags --threads "$threads" --same-polarity --stages "$out/in/${design}_stages" \
        -o "$out/in/${design}_net.v" "${sources[@]}" \
        > "$out/${design}_synth.log" 2>&1 || { tail -5 "$out/${design}_synth.log"; exit 1; }
done

# ======================================================================
# Proofs
# ======================================================================

# Each netlist is proved against the other design's RTL, which is the
# claim, and against its own RTL, which shows that synthesis kept it.
status=0
for proof in mutant:original mutant:mutant original:mutant original:original; do
    netlist=${proof%%:*}
    golden=${proof##*:}
    job=$out/${netlist}_net_vs_${golden}_rtl
    cat > "$job.yaml" <<EOF
input_paths:
  - ['in/${golden}_ref.v', 'in/${golden}_ref.v.boxes']
  - ['in/${netlist}_net.v', 'in/${golden}_ref.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [$lib_list]
mode: replace
reset: $reset
reset_cycles: 8
constants: $constants
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/${netlist}_stages']
budget_wall_s: $budget
threads: $threads
report_json: '$(basename "$job").json'
EOF
    (cd "$out" && eqcheck --config "$(basename "$job").yaml" > "$(basename "$job").log" 2>&1)
    result=$?
    echo "$unit, $netlist netlist against $golden RTL: exit $result, $(grep -o 'Verdict: [A-Z ]*' "$job.log" | tail -1)"
    [ $result -eq 0 ] || status=1
done
exit $status
