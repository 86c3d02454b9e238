Release 1.1 of the top (maximum hold, CONTROL.PEAK, and the REVISION register): the change of the design description.
make applies it with 'patch -p1' to a copy of release 1.0's sources in build/halibut_1_1/src (tools/eco.mk).
Generated with 'git diff d0aafcc 057dc49 -- designs', the release 1.0 and release 1.1 commits.

diff --git a/designs/halibut.json b/designs/halibut.json
index 2bdf46f..fac0181 100644
--- a/designs/halibut.json
+++ b/designs/halibut.json
@@ -78,7 +78,10 @@
       "+test=persist +seed=1",
       "+test=stress +seed=1",
       "+test=zoom +seed=1",
-      "+test=boundary +seed=1"
+      "+test=boundary +seed=1",
+      "+test=peak +seed=1",
+      "+test=peak_switch +seed=1",
+      "+test=peak_reset +seed=1"
     ]
   },
   "spec": "doc/spec.rst",
