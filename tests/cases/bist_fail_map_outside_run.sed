/^  \/\/ FAIL MAP$/,/^  end$/s/^    end else if (bist_running) begin$/    end else if (!bist_running) begin/
