#!/bin/sh
set -e
kit=${FLOW_HOME:?FLOW_HOME not set}/platforms/asap7/verilog/stdcell
out=build/checks/cells
mkdir -p $out
for file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v; do
  test -f $kit/$file || { echo "FAIL: cell models: $kit/$file missing"; exit 1; }
done

cat $kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $kit/asap7sc7p5t_OA_RVT_TT_201020.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  $kit/empty.v > $out/rvt.v
# Flop and latch outputs get 10 ps of delay. With none, a flop behind a longer
# clock buffer chain samples its neighbour's new value in the same time step.
sed -e 's/^\tbuf (\(QN*\), \(int_fwire_IQN*\));/\tbuf #0.01 (\1, \2);/' \
  $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v >> $out/rvt.v
grep -q 'buf #0.01 (QN, int_fwire_IQN)' $out/rvt.v || { echo "FAIL: cell models: flop delay not applied"; exit 1; }

# the kit ships RVT models alone
for vt in R L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $out/rvt.v
done > $out/cells.v
