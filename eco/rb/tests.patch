diff --git a/tb/evm_slice_tb.sv b/tb/evm_slice_tb.sv
index a41ea49..6acc93b 100644
--- a/tb/evm_slice_tb.sv
+++ b/tb/evm_slice_tb.sv
@@ -124,7 +124,7 @@ module evm_slice_tb;
   // run options, with the record file of the revision under test
   string test_name = "";
   string case_name = "";
-  string records = "res.hex";
+  string records = "res_rb.hex";
   int seed = 1;
   real core_period = 1.0;
 
diff --git a/tests/idft/run.sh b/tests/idft/run.sh
index 27e2117..d56360a 100755
--- a/tests/idft/run.sh
+++ b/tests/idft/run.sh
@@ -7,7 +7,7 @@ out=build/idft
 mkdir -p "$out"
 lanes=${LANES:-4}
 
-python3 tests/idft/make_vectors.py --revision A --clean "$out/clean.txt" "$out/vectors.txt"
+python3 tests/idft/make_vectors.py --revision B --clean "$out/clean.txt" "$out/vectors.txt"
 python3 - <<'PY'
 import sys
 sys.path.insert(0, "model")
