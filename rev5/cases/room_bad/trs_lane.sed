# deliberate test bug: both hand-overs ignore the next lane's room and load
s/& ~next_s3_busy & next_room & (df_count > next_level);/\& ~next_s3_busy \& next_room;/
s/~next_s3_busy & next_room & (df_count > DF_CNT_W'(next_level) + DF_CNT_W'(1));/~next_s3_busy;/
s/lane_room <= (lane_load <= (DF_CNT_W+2)'(DOUBLET_DEPTH - 5));/lane_room <= 1'b1;/
