#!/usr/bin/env bash
# flow/trunk_count.py on small routed cases, each against route.def
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/trunk
out=build/cases/trunk
platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}
mkdir -p $out

for def in $cases/*.def; do
  name=$(basename $def .def)
  cat > $out/$name.tcl <<EOF
read_lef $platform/lef/asap7_tech_7m.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_def $def
write_db $out/$name.odb
EOF
  if ! openroad -no_init -exit $out/$name.tcl > $out/$name.read.log 2>&1 || [ ! -f $out/$name.odb ]; then
    echo "FAIL  $name: the DEF did not read"; cat $out/$name.read.log; exit 1
  fi
done

# case, exit status, a line that the report must hold
failed=0
while IFS='|' read -r name status line; do
  rm -f $out/$name.txt
  openroad -no_init -exit -python flow/trunk_count.py $out/route.odb $out/$name.odb --report $out/$name.txt > $out/$name.log 2>&1
  got=$?
  if [ $got -ne $status ]; then
    echo "FAIL  $name: exit $got, expected $status"; cat $out/$name.log; failed=1
  elif ! grep -qF "$line" $out/$name.txt; then
    echo "FAIL  $name: the report lacks '$line'"; cat $out/$name.log; failed=1
  else
    echo "ok    $name: exit $got with '$line'"
  fi
done <<'EOF'
same|0|wire as detailed routing left it                  2
rerouted|0|changed under the rule: clknet_0 (same pins and cells, rewritten by the router; 
rule_dropped|1|changed without the rule: clknet_0 (same shapes, layer rules dropped; rule not on the net)
rerouted_unruled|1|changed without the rule: clknet_0 (same pins and cells, rewritten by the router; no path under the rule)
crowded|1|closer than the rule's spacing: trunk clknet_0 and data on M4
EOF
exit $failed
