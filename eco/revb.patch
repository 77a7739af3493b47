--- a/rtl/tsu_vst_bank.sv
+++ b/rtl/tsu_vst_bank.sv
@@ -572,6 +572,7 @@
   logic       release_is_read;
   logic       release_is_write;
   logic       release_is_next_done;
+  logic       release_ignored;
   logic [1:0] release_life;
   logic       release_ready;
   logic       release_flag;
@@ -653,7 +654,8 @@
 
   assign release_is_read = from_queue & (release_kind == REL_R);
   assign release_is_write = from_queue & (release_kind == REL_W);
-  assign release_is_next_done = from_pred | from_queue & (release_kind == REL_NWD);
+  assign release_is_next_done = from_pred;
+  assign release_ignored = from_queue & (release_kind == REL_NWD);
 
   assign release_life = release_old[7:6];
   assign release_ready = release_old[5];
@@ -668,13 +670,17 @@
   assign release_walk = release_is_write & release_flag;
 
   // free and retire tests
-  assign release_idle = release_new_ready & !release_new_flag
+  // The next writer's completion neither tests nor updates its predecessor,
+  // which may already have been freed at supersede and granted again.
+  assign release_idle = !release_ignored & release_new_ready & !release_new_flag
                       & (release_count == ((release_is_read | from_pred) ? 4'd1 : 4'd0));
-  assign release_free = release_idle & (release_new_life == LIFE_NEXT_DONE);
+  assign release_free = release_idle & ((release_new_life == LIFE_SUPERSEDED) | (release_new_life == LIFE_NEXT_DONE));
   assign release_retire = release_idle & (release_new_life == LIFE_CURRENT);
 
   assign release_needs_read = release_is_write & (release_walk | release_rw) | release_retire;
-  assign release_hold = release_free & !free_ready
+  // Any op holds while the free FIFO has no room for two, as at the rename
+  // port, so that the hold and the done never wait for the new free test.
+  assign release_hold = !free_ready
                       | release_needs_read & !fifo_room_one
                       | release_retire & !retire_credit
                       | release_yield;
@@ -761,7 +767,7 @@
   // A write that hits V reads and rewrites V's status here as well, so a free
   // on supersede (revision B) changes only this test.
   assign rename_free = rename_active & !rename_reads & rename_ready & !rename_new_flag & (rename_count == 4'd0)
-                     & (rename_new_life == LIFE_NEXT_DONE);
+                     & ((rename_new_life == LIFE_SUPERSEDED) | (rename_new_life == LIFE_NEXT_DONE));
 
   // The holds are judged from the op's kind alone, as if every read pushed
   // and every op freed, so the map's ready never waits for the status read.
