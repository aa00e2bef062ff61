/^  \/\/ RUN STATE$/,/^  end$/s/^    end else if (fail_last) begin$/    end else if (check_last) begin/
