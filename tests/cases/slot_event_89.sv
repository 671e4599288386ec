// Full event through the slot model at sixteen banks, arbiters as a core reset leaves them
`timescale 1ns/1ps

module slot_event_89;
  import eg_model_pkg::*;

  initial begin
    int seeds [$];
    track_list_t tracks;
    arbiter_masks_t masks;
    track_mask_t completed;
    int meetings;
    int count;
    int figure;
    int expected;

    // Seeds as eta, phi and charge in track order
    seeds = '{5, 15, 1, 31, 17, 1, 1, 15, 0, 17, 20, 1, 2, 12, 1, 1, 19, 0, 27, 24, 0, 12, 26, 1,
              16, 4, 1, 26, 21, 1, 20, 21, 1, 3, 29, 0, 9, 6, 0, 25, 18, 1, 24, 9, 0, 13, 12, 1,
              12, 5, 1, 15, 11, 0, 21, 26, 1, 6, 2, 0, 14, 11, 0, 6, 12, 1, 14, 17, 0, 8, 6, 0,
              6, 2, 1, 19, 29, 1, 22, 18, 0, 5, 22, 1, 1, 8, 1, 7, 22, 0, 21, 10, 1, 6, 4, 0};
    count = seeds.size() / 3;
    for (int index = 0; index < MAX_TRACKS; index++) begin
      tracks[index] = '0;
      if (index < count) begin
        tracks[index] = make_track(0, seeds[3 * index], seeds[3 * index + 1], seeds[3 * index + 2], 0);
      end
    end

    reset_arbiters(masks);
    figure = predict_slot_figure(tracks, count, masks, completed, meetings, 16);
    $display("FIGURE slot_event_89 %0d (%0d tracks)", figure, count);

    if (!$value$plusargs("expect=%d", expected)) begin
      $display("ERROR no expected figure given (+expect=N)");
      $error("SLOT EVENT FAIL");
    end else if (figure != expected) begin
      $display("ERROR slot figure %0d, expected %0d", figure, expected);
      $error("SLOT EVENT FAIL");
    end else begin
      $display("SLOT EVENT PASS");
    end
    $finish;
  end

endmodule
