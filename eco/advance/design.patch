diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -93,7 +93,8 @@
       "+test=resets +part=realign",
       "+test=config",
       "+test=axi",
-      "+test=occ"
+      "+test=occ",
+      "+test=advance +part=shift"
     ]
   },
   "spec": "doc/specification.rst",
