--- a/rtl/port/line_engine.sv
+++ b/rtl/port/line_engine.sv
@@ -566,6 +566,12 @@
           end_cleared[l]  <= 1'b0;
           open_cleared[l] <= 1'b0;
         end
+
+        // The rest of the codeword is skipped on every re-enable, as after a
+        // coding error, since words of the line may have been dropped
+        if (parked[l] && !bank[l].open) begin
+          open_cleared[l] <= 1'b1;
+        end
       end
     end
   end
