#!/bin/bash
# the pointer check must fail on an elastic buffer whose read pointer a core reset sets to zero at
# once, as release 1.0 had it, naming the read pointer in the core_reset run, and pass on the
# current RTL
set -uo pipefail
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# the read pointer's reset branch of release 1.0 in a copy of the RTL
cp -r rtl "$work/rtl"
if ! patch -s --fuzz=0 --no-backup-if-mismatch -d "$work" -p1 > "$work/patch.log" 2>&1 <<'PATCH'
--- a/rtl/fhc_lane_elastic_buffer.sv
+++ b/rtl/fhc_lane_elastic_buffer.sv
@@ -177,8 +177,10 @@
     always_ff @(posedge clk_core) begin
-      if (!rst_core_n || flush) begin
-        if (lane_idle || (rst_core_n && ready)) begin
-          read_pointer_reg <= write_pointer_core[axc];
-          read_gray_reg <= gray_encode(write_pointer_core[axc]);
-        end
+      if (!rst_core_n) begin
+        read_pointer_reg <= '0;
+        read_gray_reg <= gray_encode('0);
+        head_valid[axc] <= 1'b0;
+      end else if (flush) begin
+        read_pointer_reg <= write_pointer_core[axc];
+        read_gray_reg <= gray_encode(write_pointer_core[axc]);
         head_valid[axc] <= 1'b0;
       end else if (load[axc]) begin
PATCH
then
  cat "$work/patch.log"
  echo "the read pointer's reset branch was not found in rtl/fhc_lane_elastic_buffer.sv"
  exit 1
fi
if ! grep -q "read_gray_reg <= gray_encode('0);" "$work/rtl/fhc_lane_elastic_buffer.sv" \
   || cmp -s rtl/fhc_lane_elastic_buffer.sv "$work/rtl/fhc_lane_elastic_buffer.sv"; then
  echo "the read pointer's reset branch was not changed in the copy"
  exit 1
fi

echo "read pointer set to zero at once by a core reset:"
env POINTER_RTL="$work/rtl" tests/pointer_steps.sh | tee "$work/old.log"
old_status=${PIPESTATUS[0]}
echo "current RTL:"
tests/pointer_steps.sh | tee "$work/current.log"
current_status=${PIPESTATUS[0]}

if [ "$old_status" -eq 0 ]; then
  echo "the check passed the read pointer set to zero at once by a core reset"
  status=1
elif ! grep -q "^core_reset: FAIL, read pointer of AxC " "$work/old.log"; then
  echo "the check failed on the read pointer set to zero at once, but the core_reset run named no read pointer"
  status=1
fi
if [ "$current_status" -ne 0 ]; then
  echo "the check failed on the current RTL"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "pointer check fails on the read pointer set to zero at once by a core reset and passes on the current RTL, as it must"
fi
exit $status
