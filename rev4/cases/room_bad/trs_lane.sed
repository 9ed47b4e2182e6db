# deliberate test bug: the hand-over ignores the next lane's room and load
s/& ~next_s3_busy & next_room & (df_count > next_level);/\& ~next_s3_busy \& next_room;/
s/lane_room <= (lane_load <= (DF_CNT_W+2)'(DOUBLET_DEPTH - 5));/lane_room <= 1'b1;/
