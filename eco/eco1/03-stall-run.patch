Testbench: test=stall is the twelfth run

--- a/design.json
+++ b/design.json
@@ -107,7 +107,8 @@
       "+test=hyperframe",
       "+test=delays",
       "+test=resampler_grid",
-      "+test=trim"
+      "+test=trim",
+      "+test=stall"
     ]
   },
   "spec": "doc/plan.rst",
