    integer errors = 0;

    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("FAIL cycle %0d: %0s", cycle, what);
            end
        end
    endtask
