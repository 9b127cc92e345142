#!/usr/bin/env bash
# usage: flat_inputs.sh OUT_DIR
set -eu
out=$1
flow=build/flow
platform=$FLOW_HOME/platforms/asap7
mkdir -p $out
inputs=$out/inputs.tcl
: > $inputs.new

for level in cvb_tile cvb_writer cvb; do
  # the level's layout variant and sign-off run, release 1.0's unless
  # CHECK_VARIANT_<level> and CHECK_SIGNOFF_<level> are set
  variant_setting=CHECK_VARIANT_$level
  signoff_setting=CHECK_SIGNOFF_$level
  results=$flow/$level/results/asap7/$level/${!variant_setting:-base}
  signoff=${!signoff_setting:-build/signoff/$level}

  if [ -f $results/6_final.odb ]; then
    # sign-off's extraction, when its run on this level has finished
    if [ -f $signoff/report.json -a -f $signoff/layout/final.v -a -f $signoff/parasitics/SS.spef \
         -a -f $signoff/parasitics/FF.spef ]; then
      echo "set stage($level) routed" >> $inputs.new
      echo "set source($level) {sign-off extraction}" >> $inputs.new
      echo "set netlist($level) $(realpath $signoff/layout/final.v)" >> $inputs.new
      echo "set spef($level,slow) $(realpath $signoff/parasitics/SS.spef)" >> $inputs.new
      echo "set spef($level,fast) $(realpath $signoff/parasitics/FF.spef)" >> $inputs.new
      # the constraints as sign-off read them, for its reference pins
      for corner in slow:SS fast:FF; do
        effective=$signoff/timing/func/${corner#*:}/effective.sdc
        if [ ! -f $effective ]; then
          echo "flat inputs: sign-off's run of $level has no $effective" >&2
          exit 1
        fi
        echo "set effective($level,${corner%:*}) $(realpath $effective)" >> $inputs.new
      done
    elif [ -f $results/6_final.v -a -f $results/6_final.spef ]; then
      echo "set stage($level) routed" >> $inputs.new
      echo "set source($level) {flow extraction}" >> $inputs.new
      echo "set netlist($level) $(realpath $results/6_final.v)" >> $inputs.new
      echo "set spef($level,slow) $(realpath $results/6_final.spef)" >> $inputs.new
      echo "set spef($level,fast) $(realpath $results/6_final.spef)" >> $inputs.new
    else
      echo "flat inputs: $level is routed but has no netlist and SPEF" >&2
      exit 1
    fi
    continue
  fi

  if [ ! -f $results/3_place.def ]; then
    echo "flat inputs: $level has neither a routed nor a placed layout in $results" >&2
    exit 1
  fi

  # A placed level is timed with parasitics estimated from placement. The
  # router's own SPEF writer gives capacitances in the wrong unit, so the
  # estimate is written by openroad from the placed DEF.
  blocks=""
  if [ $level = cvb ]; then
    views=${CHECK_VIEWS:-$flow/abstract}
    blocks="$views/cvb_tile/cvb_tile.lef $views/cvb_writer/cvb_writer.lef"
  fi
  cat > $out/$level.export.tcl <<TCL
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL SRAM} { read_lef $platform/lef/asap7sc7p5t_28_\${vt}_1x_220121a.lef }
foreach lef {$platform/lef/fakeram7_64x256.lef $platform/lef/fakeram_256x128.lef $blocks} { read_lef \$lef }
read_def $results/3_place.def
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
source $platform/setRC.tcl
write_verilog $out/$level.v
estimate_parasitics -placement -spef_file $out/$level.spef
TCL
  openroad -no_splash -threads 4 -exit $out/$level.export.tcl > $out/$level.export.log 2>&1 || {
    tail -20 $out/$level.export.log >&2
    exit 1
  }
  echo "set stage($level) placed" >> $inputs.new
  echo "set source($level) {placement estimate}" >> $inputs.new
  echo "set netlist($level) $(realpath $out/$level.v)" >> $inputs.new
  echo "set spef($level,slow) $(realpath $out/$level.spef)" >> $inputs.new
  echo "set spef($level,fast) $(realpath $out/$level.spef)" >> $inputs.new
done

mv $inputs.new $inputs
sed -n 's/^set netlist(\(cvb\|cvb_tile\|cvb_writer\)) //p' $inputs > $out/netlists.f
grep -E 'stage|source' $inputs
