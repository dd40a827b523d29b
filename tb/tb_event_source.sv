// ============================================================================
// tb_event_source.sv : lane messages released by accepted events
// ============================================================================

module tb_event_source
  import tb_pkg::*;
  import tb_long_pkg::*;
#(
  parameter int LANE = 0
) (
  output logic active,
  output logic done
);

  // ==========================================================================
  // Message table
  // ==========================================================================
  // Each message is a line "<event> <reference> <offset_ps> <words>" followed
  // by its tokens. It is ready once the reference time of its event is known.
  // A neighbor message may be written in parts, the first starting with SOF
  // and the last ending with EOF. A part that does not end with EOF keeps
  // the message open: the lane stalls on idle words until the next part is
  // ready and sends it with no idle word before it, as a board's
  // transmitter releases a held message.
  int          message_event [$];
  int          message_reference [$];
  longint      message_offset [$];
  int          message_first [$];
  int          message_words [$];
  logic [18:0] token_store [$];

  // the tower-flag lane keeps flags and primitives apart
  int          flags_queue [$];
  int          other_queue [$];

  initial begin
    string       case_dir;
    int          fd;
    int          event_index;
    int          reference;
    longint      offset;
    int          words;
    logic [18:0] token;
    active = 1'b0;
    if ($value$plusargs("case_dir=%s", case_dir)) begin
      fd = $fopen($sformatf("%s/events_%0d.txt", case_dir, LANE), "r");
      if (fd != 0) begin
        active = 1'b1;
        while ($fscanf(fd, "%d %d %d %d", event_index, reference, offset, words) == 4) begin
          message_event.push_back(event_index);
          message_reference.push_back(reference);
          message_offset.push_back(offset);
          message_first.push_back(token_store.size());
          message_words.push_back(words);
          for (int i = 0; i < words; i++) begin
            if ($fscanf(fd, "%h", token) != 1) begin
              $display("ERROR lane %0d event file ends inside a message", LANE);
              token = TOKEN_IDLE;
            end
            token_store.push_back(token);
          end
          if (words > 1) token = token_store[token_store.size() - words + 1];
          if (LANE == 24 && words > 1 && token[15:12] == 4'h2)
            flags_queue.push_back(message_event.size() - 1);
          else
            other_queue.push_back(message_event.size() - 1);
        end
        $fclose(fd);
      end
    end
    update_done();
  end

  // ==========================================================================
  // Sending
  // ==========================================================================
  logic        sending = 1'b0;
  int          current = -1;
  int          chosen = -1;
  int          position;
  logic [18:0] word_buffer [$];

  task automatic update_done();
    done = !active || (flags_queue.size() == 0 && other_queue.size() == 0 && !sending && chosen < 0);
  endtask

  function automatic logic is_ready(input int index);
    longint ready;
    ready = ready_ps(message_event[index], message_reference[index], message_offset[index]);
    return ready >= 0 && ready <= $time;
  endfunction

  // Flags first at every boundary, then the oldest ready message.
  task automatic choose();
    chosen = -1;
    if (flags_queue.size() != 0 && is_ready(flags_queue[0])) chosen = flags_queue.pop_front();
    else if (other_queue.size() != 0 && is_ready(other_queue[0])) chosen = other_queue.pop_front();
  endtask

  // A frame carries the BX that its front end counted for the accept, so
  // the testbench writes it in and makes the CRC again.
  task automatic load_message(input int index);
    logic [31:0] crc;
    logic [18:0] word;
    word_buffer.delete();
    for (int i = 0; i < message_words[index]; i++)
      word_buffer.push_back(token_store[message_first[index] + i]);
    word = word_buffer.size() > 1 ? word_buffer[1] : TOKEN_IDLE;
    if (LANE < 24 && word_buffer.size() == 258 && word[15:12] == 4'h1) begin
      word_buffer[3] = {7'h0, 12'(accept_fe_bx[message_event[index]])};
      crc = 32'hFFFFFFFF;
      for (int i = 1; i <= 254; i++) begin
        word = word_buffer[i];
        crc = crc32_byte(crc, word[15:8]);
        crc = crc32_byte(crc, word[7:0]);
      end
      crc = ~crc;
      word_buffer[255] = {3'b0, crc[31:16]};
      word_buffer[256] = {3'b0, crc[15:0]};
    end
    current  = index;
    position = 0;
    sending  = 1'b1;
  endtask

  task automatic note_end();
    int          event_index;
    logic [18:0] tag;
    event_index = message_event[current];
    tag = word_buffer.size() > 1 ? word_buffer[1] : TOKEN_IDLE;
    if (LANE == 24 && tag[15:12] == 4'h2) begin
      if (flags_end_ps.size() != event_index)
        $display("%0t ERROR flag lane sent the flags of event %0d out of order", $time, event_index);
      flags_end_ps.push_back($time);
    end
    // the end of an event message; a message sent at a fixed time (a
    // configuration message) belongs to no event
    if (word_buffer[word_buffer.size() - 1] == TOKEN_EOF && message_reference[current] != REF_TIME) begin
      if (LANE == 26) east_end_ps.push_back($time);
      if (LANE == 28) west_end_ps.push_back($time);
    end
  endtask

  function automatic logic part_open();
    return word_buffer.size() != 0 && word_buffer[word_buffer.size() - 1] != TOKEN_EOF;
  endfunction

  // next word of the lane; one idle word separates two messages, and the
  // next part of an open message follows its last word at once when ready
  task automatic next_token(output logic [18:0] token);
    token = TOKEN_IDLE;
    if (sending && position < word_buffer.size()) begin
      token = word_buffer[position];
      position++;
    end else if (sending) begin
      sending = 1'b0;
      note_end();
      choose();
      if (chosen >= 0 && part_open()) begin
        load_message(chosen);
        chosen = -1;
        token = word_buffer[0];
        position = 1;
      end
    end else begin
      if (chosen < 0) choose();
      if (chosen >= 0) begin
        load_message(chosen);
        chosen = -1;
        token = word_buffer[0];
        position = 1;
      end
    end
    update_done();
  endtask

endmodule
