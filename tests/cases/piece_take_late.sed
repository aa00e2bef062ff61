# The splitter skips an offered tag in the cycle after each issue, although the output queue has room.
s/^  assign go               = piece_busy \& tag_available \& (\(.*\));$/  assign go               = piece_busy \& tag_available \& (\1) \& !issue_valid;/
