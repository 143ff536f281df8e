# Lane 0's first hold latch named outside the lane's hold group
s/u_hold0\.g_bit\\\[0\\\]\.u_cell/u_spare_latch/g
