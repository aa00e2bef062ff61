# A tag freed by merge, an error or the sweep reaches the free search one cycle late, through the free map.
s/^  assign free_now = free_map | freed;$/  assign free_now = free_map;/
s/^      free_map <= (free_now \& ~(grant \& {256{tag_take}})) | freed_late;$/      free_map <= (free_now \& ~(grant \& {256{tag_take}})) | freed_late | freed;/
