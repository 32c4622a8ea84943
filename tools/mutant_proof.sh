#!/bin/bash
# One mutant of the derivative against its unit, from the dsp reset (settings from tools/mutant_proofs.mk)

set -u

# The checker refuses a path through a symbolic link and inputs in its own folder
work=$(realpath -m "$MUTANT_WORK")
rm -rf "$work"
mkdir -p "$work/in" "$work/mutant/rtl"
cd "$work" || exit 1
echo failed > verdict
: > steps.txt
start=$(date +%s)

# Scratch copy of the unit with the mutation
for source in $MUTANT_SOURCES; do cp "$MUTANT_RTL/$source" mutant/rtl/; done
patch -s -p1 -d mutant < "$MUTANT_PATCH" > patch.log 2>&1 || { cat patch.log; exit 1; }

parameters=()
for parameter in $MUTANT_PARAMS; do parameters+=(-G "$parameter"); done
golden_sources=()
mutant_sources=()
for source in $MUTANT_SOURCES; do
  golden_sources+=("$MUTANT_RTL/$source")
  mutant_sources+=("mutant/rtl/$source")
done

# The SRAM is a box compared at its pins, or the kit's functional model
cells_lib=$KIT_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$KIT_DIR/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
if [ "$MUTANT_SRAM" = model ]; then
  libraries=(--lib "$cells_lib")
  liberty="['$cells_lib']"
  sram_ref=(-D FUNCTIONAL $MUTANT_SRAM_MODELS)
  sram_synth=("${sram_ref[@]}")
else
  libraries=(--lib "$cells_lib" --lib "$sram_lib")
  liberty="['$cells_lib', '$sram_lib']"
  sram_ref=(--blackbox RM_IHPSG13_1P_64x64_c2_bm_bist)
  sram_synth=(--lef "$KIT_DIR/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef")
fi

# References of the unit and of the mutant
for design in golden mutant; do
  sources="${design}_sources[@]"
  gatesyn ref --top "$MUTANT_TOP" "${parameters[@]}" --names slang "${libraries[@]}" "${sram_ref[@]}" \
    --findings "in/${design}_ref.findings" -o "in/${design}_ref.v" "${!sources}" "$MUTANT_UNITS" \
    > "${design}_ref.log" 2>&1 || { tail -20 "${design}_ref.log"; exit 1; }
done

# Synthesis of both, each register with its own polarity
for design in golden mutant; do
  sources="${design}_sources[@]"
  gatesyn --top "$MUTANT_TOP" "${parameters[@]}" --names slang "${libraries[@]}" "${sram_synth[@]}" \
    --lef "$KIT_DIR/lef/sg13g2_tech.lef" --lef "$KIT_DIR/lef/sg13g2_stdcell.lef" --same-polarity \
    --threads "$MUTANT_THREADS" --stages "in/${design}_stages" -o "in/$design.v" "${!sources}" "$MUTANT_UNITS" \
    > "${design}_synth.log" 2>&1 || { tail -20 "${design}_synth.log"; exit 1; }
done

# One proof from the reset: its job, its run, and its exit code and time in steps.txt
prove() {
  local step=$1 golden=$2 candidate=$3 hints=${4:-} begin status
  {
    echo "input_paths:"
    echo "  - $golden"
    echo "  - $candidate"
    echo "verilog_design1_top: '$MUTANT_TOP'"
    echo "verilog_design2_top: '$MUTANT_TOP'"
    echo "liberty_files: $liberty"
    [ -z "$hints" ] || { echo "coarse_cells: true"; echo "golden_x: free"; echo "hints: ['$hints']"; }
    echo "mode: reset"
    [ -z "${MUTANT_UNSET:-}" ] || echo "unset_registers: $MUTANT_UNSET"
    echo "reset: {dsp_rst_n: 0}"
    echo "reset_cycles: $MUTANT_RESET_TICKS"
    echo "clock: ['clk']"
    echo "constants: {$MUTANT_CONSTANTS}"
    echo "threads: $MUTANT_THREADS"
    echo "budget_wall_s: $MUTANT_WALL"
    echo "report_json: $step.json"
  } > "$step.yaml"
  begin=$(date +%s)
  if [ -n "${MUTANT_SEARCH:-}" ]; then
    EQCHECK_SEARCH_S=$MUTANT_SEARCH eqcheck --config "$step.yaml" > "$step.log" 2>&1
  else
    eqcheck --config "$step.yaml" > "$step.log" 2>&1
  fi
  status=$?
  printf '%-11s exit %d %6d s  %s\n' "$step" $status $(( $(date +%s) - begin )) \
    "$(grep -o 'Verdict: .*' "$step.log" | tail -n 1 | cut -c1-200)" >> steps.txt
  return $status
}

# A reference with boxes is read together with its list of their ports
reference() {
  if [ -f "in/$1_ref.v.boxes" ]; then echo "['in/$1_ref.v', 'in/$1_ref.v.boxes']"; else echo "in/$1_ref.v"; fi
}
netlist() {
  if [ -f "in/$2_ref.v.boxes" ]; then echo "['in/$1.v', 'in/$2_ref.v.boxes']"; else echo "in/$1.v"; fi
}

# The mutant against the unit first, then each netlist against its own RTL
prove mutant in/golden.v in/mutant.v
status=$?
if [ $status -eq 0 ]; then
  prove unit_rtl "$(reference golden)" "$(netlist golden golden)" in/golden_stages &&
    prove mutant_rtl "$(reference mutant)" "$(netlist mutant mutant)" in/mutant_stages
  status=$?
fi

case $status in
  0) echo proved ;;
  1) echo different ;;
  2) echo undecided ;;
  *) echo failed ;;
esac > verdict
echo $(( $(date +%s) - start )) > seconds
cat steps.txt
