// =============================================================================
// main.cpp    Tree decoder testbench against the model fragment checks
// =============================================================================

#include "Vtb_link_decoder.h"
#include "verilated.h"

#include "hubmodel/hubmodel.hpp"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

using namespace hubmodel;

namespace {

// =============================================================================
// Check counts
// =============================================================================

long passed = 0;
long failed = 0;

// Prints the first few failures of every kind, a kind being the message
// format and a key
void report(bool ok, unsigned key, const char* format, va_list args)
{
    static std::map<std::pair<const char*, unsigned>, int> printed;
    if (ok) {
        ++passed;
        return;
    }
    ++failed;
    if (++printed[{format, key}] <= 8 && failed <= 2000) {
        std::printf("FAIL: ");
        std::vprintf(format, args);
        std::printf("\n");
    }
}

void check(bool ok, const char* format, ...)
{
    va_list args;
    va_start(args, format);
    report(ok, 0, format, args);
    va_end(args);
}

void check_keyed(bool ok, unsigned key, const char* format, ...)
{
    va_list args;
    va_start(args, format);
    report(ok, key, format, args);
    va_end(args);
}

// =============================================================================
// Drop causes
// =============================================================================

// Codes of the fragment drop causes table, mapped by name
unsigned cause_code(DropCause cause)
{
    switch (cause) {
    case DropCause::none:          return 0;
    case DropCause::header_crc:    return 1;
    case DropCause::source:        return 2;
    case DropCause::epoch:         return 3;
    case DropCause::window:        return 4;
    case DropCause::payload_crc:   return 5;
    case DropCause::code_error:    return 6;
    case DropCause::cut_off:       return 7;
    case DropCause::tree_length:   return 8;
    case DropCause::too_many_hits: return 9;
    }
    return 15;
}

// =============================================================================
// Stimulus
// =============================================================================

struct Tag {
    std::string kind;
    bool sof_in_header = false;
};

struct Char {
    Character character;
    uint32_t tag = 0;
};

std::vector<Tag> tags;

uint32_t new_tag(const std::string& kind)
{
    tags.push_back({kind, false});
    return static_cast<uint32_t>(tags.size() - 1);
}

// =============================================================================
// Bench
// =============================================================================

struct Published {
    uint64_t id = 0;
    bool previous = false;
    bool truncated = false;
    std::vector<uint32_t> hits;
    bool dropped = false;
    unsigned cause = 0;
};

struct Want {
    FragmentResult result;
    unsigned cause = 0;
    uint32_t tag = 0;
};

struct WantDrop {
    unsigned cause = 0;
    uint32_t tag = 0;
    FragmentHeader header;
    uint64_t event_id = 0;
    int64_t crossing = 0;
    uint32_t latency = 0;
};

class Bench {
public:
    explicit Bench(unsigned link) : link_(link), model_(std::make_unique<LinkDecoder>(link, timing_))
    {
        context_ = std::make_unique<VerilatedContext>();
        context_->randReset(2);
        context_->randSeed(5);
        top_ = std::make_unique<Vtb_link_decoder>(context_.get());
        timing_.max_latency = 256;
        timing_.latency.fill(timing_.max_latency);
        top_->rst_core_n = 0;
        drive();
        for (int i = 0; i < 8; ++i)
            cycle();
        top_->rst_core_n = 1;
    }

    ~Bench() { top_->final(); }

    Vtb_link_decoder& top() { return *top_; }
    HubTiming& timing() { return timing_; }
    LinkDecoder& model() { return *model_; }
    unsigned link() const { return link_; }
    uint64_t cycles() const { return cycles_; }
    std::deque<Char>& source() { return source_; }

    unsigned arrival_percent = 40;
    unsigned head_percent = 100;
    unsigned hit_percent = 100;
    unsigned end_percent = 100;
    bool trained = true;
    bool paused = false;
    std::function<void(const Character&)> on_pop;

    // Moves to another link number with an event-ID reset, so that the
    // model and the decoder start from the same latency
    void set_link(unsigned link)
    {
        link_ = link;
        model_ = std::make_unique<LinkDecoder>(link, timing_);
        timing_.event_id_reset();
    }

    void cycle()
    {
        observe();
        top_->clk_core = 1;
        top_->eval();
        ++cycles_;
        collect_model();
        drive();
        top_->clk_core = 0;
        top_->eval();
    }

    bool flushing() const { return flush_state_ != 0; }

    // Everything sent has been read and the outputs have been quiet for a while
    bool drained() const
    {
        return source_.empty() && fifo_.empty() && !model_->in_fragment() && !open_ && !flushing() &&
               quiet_ >= 64;
    }

    bool run_until_drained(uint64_t limit)
    {
        for (uint64_t i = 0; i < limit; ++i) {
            if (drained())
                return true;
            cycle();
        }
        return drained();
    }

    // After a time-out the rest of the stimulus is dropped and the decoder
    // is given time to settle
    void resynchronize()
    {
        source_.clear();
        for (int i = 0; i < 20000 && !drained(); ++i)
            cycle();
        open_ = false;
        started_.clear();
    }

    size_t flushes = 0;
    size_t losses = 0;
    size_t fragments_compared = 0;
    size_t previous_compared = 0;
    size_t hits_compared = 0;
    size_t published_drops = 0;
    size_t silent_drops = 0;
    size_t stale_expected = 0;
    size_t causes_seen[16] = {};
    size_t causes_expected[16] = {};
    size_t cause_mismatches[16][16] = {};
    size_t drop_mismatches[16][16] = {};

private:
    // -------------------------------------------------------------------------
    // Before the clock edge
    // -------------------------------------------------------------------------

    void observe()
    {
        Vtb_link_decoder& t = *top_;
        if (!t.rst_core_n)
            return;

        if (t.link_idle)
            check(!t.char_valid && model_->idle() && !flushing(),
                  "cycle %llu: link_idle with FIFO %s, decoder model %s", static_cast<unsigned long long>(cycles_),
                  t.char_valid ? "not empty" : "empty", model_->idle() ? "idle" : "not idle");

        // stalled outputs hold
        if (head_stalled_)
            check(t.head_valid && t.head_id == head_held_.id && t.head_previous == head_held_.previous &&
                      t.head_truncated == head_held_.truncated,
                  "cycle %llu: stalled header changed", static_cast<unsigned long long>(cycles_));
        if (hit_stalled_)
            check(t.hit_valid == hit_held_valid_ && t.hit_addr0 == hit_held_[0] &&
                      (hit_held_valid_ != 3 || t.hit_addr1 == hit_held_[1]),
                  "cycle %llu: stalled hits changed", static_cast<unsigned long long>(cycles_));
        if (end_stalled_)
            check(t.end_valid && t.end_dropped == end_held_dropped_ && (!end_held_dropped_ || t.end_cause == end_held_cause_),
                  "cycle %llu: stalled end changed", static_cast<unsigned long long>(cycles_));
        head_stalled_ = t.head_valid && !t.head_ready;
        head_held_ = {t.head_id, t.head_previous != 0, t.head_truncated != 0, {}, false, 0};
        hit_stalled_ = t.hit_valid && !t.hit_ready;
        hit_held_valid_ = t.hit_valid;
        hit_held_[0] = t.hit_addr0;
        hit_held_[1] = t.hit_addr1;
        end_stalled_ = t.end_valid && !t.end_ready;
        end_held_dropped_ = t.end_dropped;
        end_held_cause_ = t.end_cause;

        // A loss is reported a cycle after a cause-1 drop, and otherwise
        // only a cycle after an error marker, while the link is trained.
        const bool header_lost = t.drop_valid && t.drop_cause == 1;
        if (t.lost)
            check(trained_before_ && (marker_taken_ || header_lost),
                  "cycle %llu: loss reported without an error marker or a cause-1 drop",
                  static_cast<unsigned long long>(cycles_));
        if (header_lost && trained_before_)
            check(t.lost, "cycle %llu: cause-1 drop without a loss", static_cast<unsigned long long>(cycles_));
        losses += t.lost;
        marker_taken_ = t.char_valid && t.char_ready && t.char_k && t.char_data == kError;
        trained_before_ = t.link_trained;

        // character pop
        if (t.char_valid && t.char_ready) {
            const Char c = fifo_.front();
            fifo_.pop_front();
            if (c.character.k && c.character.byte == kSof)
                started_.push_back(c.tag);
            model_->push(c.character);
            if (on_pop)
                on_pop(c.character);
        }

        // outputs, in the order of one fragment
        const bool head = t.head_valid && t.head_ready;
        const bool hits = t.hit_valid && t.hit_ready;
        const bool end = t.end_valid && t.end_ready;
        if (open_) {
            if (hits)
                take_hits();
            if (end)
                take_end();
            if (head)
                take_head();
        } else {
            if (head)
                take_head();
            if (hits)
                take_hits();
            if (end)
                take_end();
        }

        if (t.drop_valid)
            got_drops_.push_back(t.drop_cause);

        const bool busy = t.head_valid || t.hit_valid || t.end_valid || t.drop_valid || open_ ||
                          (t.char_valid && t.char_ready);
        quiet_ = busy ? 0 : quiet_ + 1;

        // FIFO side of the flush handshake
        switch (flush_state_) {
        case 0:
            if (t.flush)
                flush_state_ = 1;
            break;
        case 1: case 2:
            ++flush_state_;
            break;
        case 3:
            fifo_.clear();
            model_->fifo_reset();
            ++flushes;
            flush_done_ = true;
            flush_state_ = 4;
            break;
        case 4:
            if (!t.flush)
                flush_state_ = 5;
            break;
        case 5:
            flush_done_ = false;
            flush_state_ = 0;
            break;
        }
    }

    void take_head()
    {
        check(!open_, "cycle %llu: header before the end of the previous fragment",
              static_cast<unsigned long long>(cycles_));
        if (open_)
            got_.push_back(current_);
        current_ = {top_->head_id, top_->head_previous != 0, top_->head_truncated != 0, {}, false, 0};
        open_ = true;
    }

    void take_hits()
    {
        check(open_, "cycle %llu: hits outside a fragment", static_cast<unsigned long long>(cycles_));
        check(top_->hit_valid != 2, "cycle %llu: hit in lane 1 only", static_cast<unsigned long long>(cycles_));
        if (top_->hit_valid & 1)
            current_.hits.push_back(top_->hit_addr0);
        if (top_->hit_valid & 2)
            current_.hits.push_back(top_->hit_addr1);
    }

    void take_end()
    {
        check(open_, "cycle %llu: end outside a fragment", static_cast<unsigned long long>(cycles_));
        current_.dropped = top_->end_dropped;
        current_.cause = top_->end_cause;
        got_.push_back(current_);
        current_ = Published();
        open_ = false;
    }

    // -------------------------------------------------------------------------
    // After the clock edge
    // -------------------------------------------------------------------------

    void collect_model()
    {
        auto& results = model_->results();
        while (!results.empty()) {
            FragmentResult result = std::move(results.front());
            results.pop_front();
            uint32_t tag = 0;
            if (!started_.empty()) {
                tag = started_.front();
                started_.pop_front();
            }
            unsigned cause = cause_code(result.cause);
            ++causes_expected[cause & 15];
            if (result.dropped()) {
                const EpochContext& context =
                    result.header.epoch == (timing_.current.reset_count & 7) ? timing_.current : timing_.previous;
                want_drops_.push_back({cause, tag, result.header, result.event_id, context.crossing,
                                       timing_.latency[link_]});

                // A header behind the window is published and ends dropped,
                // unless its extension falls before the start of the epoch,
                // where the low 32 bits wrap above T.
                const int64_t extended = static_cast<int64_t>(result.event_id & 0xFFFFFFFFULL);
                if (result.cause == DropCause::window && extended <= context.crossing) {
                    result.published = true;
                    ++stale_expected;
                }
            }
            if (result.dropped() && !result.published)
                ++silent_drops;
            if (result.published)
                want_.push_back({std::move(result), cause, tag});
        }
    }

    void compare_fragment(const Want& want, const Published& got)
    {
        const FragmentResult& r = want.result;
        const char* kind = tags[want.tag].kind.c_str();
        ++fragments_compared;
        previous_compared += r.previous_epoch;
        check(got.previous == r.previous_epoch, "%s fragment 0x%010llX: head_previous %d, expected %d", kind,
              static_cast<unsigned long long>(r.event_id), got.previous, r.previous_epoch);
        check(got.truncated == r.header.truncated, "%s fragment 0x%010llX: head_truncated %d, expected %d", kind,
              static_cast<unsigned long long>(r.event_id), got.truncated, r.header.truncated);
        check(got.dropped == r.dropped(), "%s fragment 0x%010llX: end_dropped %d, expected %d (cause %u)", kind,
              static_cast<unsigned long long>(r.event_id), got.dropped, r.dropped(), want.cause);
        if (r.dropped()) {
            ++published_drops;
            ++causes_seen[want.cause];
            check_keyed(got.cause == want.cause, want.cause * 16 + got.cause,
                        "%s fragment 0x%010llX: end_cause %u, expected %u", kind,
                        static_cast<unsigned long long>(r.event_id), got.cause, want.cause);
            if (got.cause != want.cause)
                ++cause_mismatches[want.cause & 15][got.cause & 15];
            return;
        }
        size_t first = 0;
        while (first < got.hits.size() && first < r.hits.size() && got.hits[first] == r.hits[first])
            ++first;
        const bool same = got.hits.size() == r.hits.size() && first == r.hits.size();
        check(same, "%s fragment 0x%010llX: %zu hits, expected %zu, first difference at hit %zu", kind,
              static_cast<unsigned long long>(r.event_id), got.hits.size(), r.hits.size(), first);
        hits_compared += r.hits.size();
    }

    std::string describe(const WantDrop& want) const
    {
        char text[256];
        std::snprintf(text, sizeof text,
                      "%s: ID 0x%04X epoch %u, extended 0x%010llX, T %lld, L %u, M %u, W %u, reset count %u, "
                      "previous %s",
                      tags[want.tag].kind.c_str(), want.header.event_id, want.header.epoch,
                      static_cast<unsigned long long>(want.event_id), static_cast<long long>(want.crossing),
                      want.latency, timing_.margin, timing_.window, timing_.current.reset_count,
                      timing_.previous.valid ? "open" : "closed");
        return text;
    }

public:
    // Published fragments are matched by extended ID, so that a fragment
    // missing on one side is reported once and the rest still compare
    void compare_batch(size_t batch)
    {
        size_t next = 0;
        for (const Published& got : got_) {
            size_t match = next;
            while (match < want_.size() && want_[match].result.event_id != got.id)
                ++match;
            if (match == want_.size()) {
                check(false, "batch %zu: decoder published 0x%010llX, which the model does not publish", batch,
                      static_cast<unsigned long long>(got.id));
                continue;
            }
            for (; next < match; ++next)
                check(false, "batch %zu: %s fragment 0x%010llX not published", batch,
                      tags[want_[next].tag].kind.c_str(), static_cast<unsigned long long>(want_[next].result.event_id));
            check(got.id == want_[match].result.event_id, "batch %zu: head_id mismatch", batch);
            compare_fragment(want_[match], got);
            next = match + 1;
        }
        for (; next < want_.size(); ++next)
            check(false, "batch %zu: %s fragment 0x%010llX not published", batch, tags[want_[next].tag].kind.c_str(),
                  static_cast<unsigned long long>(want_[next].result.event_id));

        if (got_drops_.size() == want_drops_.size()) {
            for (size_t i = 0; i < got_drops_.size(); ++i) {
                const WantDrop& want = want_drops_[i];
                const unsigned got = got_drops_[i];
                check_keyed(got == want.cause, want.cause * 16 + got, "batch %zu: drop_cause %u, expected %u (%s)",
                            batch, got, want.cause, describe(want).c_str());
                if (got != want.cause)
                    ++drop_mismatches[want.cause & 15][got & 15];
            }
        } else {
            std::string text = "batch " + std::to_string(batch) + ": drop_cause";
            for (unsigned got : got_drops_)
                text += " " + std::to_string(got);
            text += ", expected";
            for (const WantDrop& want : want_drops_)
                text += " " + std::to_string(want.cause) + " (" + describe(want) + ")";
            check(false, "%s", text.c_str());
        }

        want_.clear();
        got_.clear();
        want_drops_.clear();
        got_drops_.clear();
    }

private:
    void drive()
    {
        Vtb_link_decoder& t = *top_;
        if (!flushing() && trained && !paused && !source_.empty() &&
            (arrival_percent >= 100 || rng_.below(100) < arrival_percent)) {
            fifo_.push_back(source_.front());
            source_.pop_front();
        }
        if (arrival_percent > 100)
            while (!source_.empty() && !flushing() && trained && !paused) {
                fifo_.push_back(source_.front());
                source_.pop_front();
            }

        t.char_valid = !fifo_.empty() && !flushing();
        if (!fifo_.empty()) {
            t.char_k = fifo_.front().character.k;
            t.char_data = fifo_.front().character.byte;
        } else {
            t.char_k = rng_.next() & 1;
            t.char_data = static_cast<uint8_t>(rng_.next());
        }
        t.link_trained = trained;
        t.flush_done = flush_done_;

        t.link_number = link_;
        t.crossing_current = static_cast<uint32_t>(timing_.current.crossing);
        t.crossing_previous = static_cast<uint32_t>(timing_.previous.crossing);
        t.reset_count = timing_.current.reset_count;
        t.previous_open = timing_.previous.valid;
        t.latency_max = static_cast<uint16_t>(timing_.max_latency);
        t.margin = static_cast<uint16_t>(timing_.margin);
        t.window = static_cast<uint16_t>(timing_.window);

        t.head_ready = rng_.below(100) < head_percent;
        t.hit_ready = rng_.below(100) < hit_percent;
        t.end_ready = rng_.below(100) < end_percent;
        t.eval();
    }

    unsigned link_;
    HubTiming timing_;
    std::unique_ptr<LinkDecoder> model_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtb_link_decoder> top_;
    Rng rng_{77};
    uint64_t cycles_ = 0;
    unsigned quiet_ = 0;
    bool marker_taken_ = false;
    bool trained_before_ = false;

    std::deque<Char> source_;
    std::deque<Char> fifo_;
    std::deque<uint32_t> started_;
    unsigned flush_state_ = 0;
    bool flush_done_ = false;

    bool open_ = false;
    Published current_;
    std::deque<Published> got_;
    std::deque<Want> want_;
    std::deque<unsigned> got_drops_;
    std::deque<WantDrop> want_drops_;

    bool head_stalled_ = false;
    Published head_held_;
    bool hit_stalled_ = false;
    unsigned hit_held_valid_ = 0;
    uint32_t hit_held_[2] = {};
    bool end_stalled_ = false;
    bool end_held_dropped_ = false;
    unsigned end_held_cause_ = 0;
};

// =============================================================================
// Trees
// =============================================================================

std::vector<uint32_t> sorted_unique(std::vector<uint32_t> addresses)
{
    std::sort(addresses.begin(), addresses.end());
    addresses.erase(std::unique(addresses.begin(), addresses.end()), addresses.end());
    return addresses;
}

uint32_t region_pixel(unsigned column, unsigned row) { return (column << 9) | row; }

std::vector<uint32_t> block(unsigned column, unsigned row, unsigned width, unsigned height)
{
    std::vector<uint32_t> out;
    for (unsigned c = column; c < column + width && c < 256; ++c)
        for (unsigned r = row; r < row + height && r < 512; ++r)
            out.push_back(region_pixel(c, r));
    return out;
}

// Worst-case patterns
std::vector<uint32_t> single_zero() { return {0}; }

std::vector<uint32_t> lower_chains(unsigned count, unsigned shift)
{
    std::vector<uint32_t> out;
    for (uint32_t h = 0; h < count; ++h)
        out.push_back(h << shift);
    return out;
}

std::vector<uint32_t> upper_chains()
{
    std::vector<uint32_t> out;
    for (uint32_t h = 0; h < 1024; ++h)
        out.push_back((h << 7) | 0x7F);
    return out;
}

std::vector<uint32_t> alternating()
{
    std::vector<uint32_t> out;
    for (uint32_t v = 0; v < 256; ++v) {
        uint32_t address = 0;
        for (unsigned i = 0; i < 8; ++i)
            if (v >> i & 1)
                address |= 1u << (15 - 2 * i);
        out.push_back(address);
    }
    return sorted_unique(out);
}

std::vector<uint32_t> random_sparse(Rng& rng, unsigned count)
{
    std::vector<uint32_t> out;
    for (unsigned i = 0; i < count; ++i)
        out.push_back(static_cast<uint32_t>(rng.below(1u << 17)));
    return out;
}

std::vector<uint32_t> random_clusters(Rng& rng, unsigned count)
{
    std::vector<uint32_t> out;
    while (out.size() < count) {
        int column = static_cast<int>(rng.below(256));
        int row = static_cast<int>(rng.below(512));
        const unsigned size = 1 + rng.below(9);
        for (unsigned s = 0; s < size; ++s) {
            out.push_back(region_pixel(static_cast<unsigned>(column), static_cast<unsigned>(row)));
            column = std::clamp(column + static_cast<int>(rng.below(3)) - 1, 0, 255);
            row = std::clamp(row + static_cast<int>(rng.below(3)) - 1, 0, 511);
        }
    }
    return out;
}

// Small random subtree under the low seven address bits, repeated under a
// full top, keeping the one with the most hits per cycle under the decoder rule
std::vector<uint32_t> searched_tree(Rng& rng)
{
    std::vector<uint32_t> best;
    double best_rate = 0.0;
    for (int attempt = 0; attempt < 300; ++attempt) {
        const unsigned small = 1 + static_cast<unsigned>(rng.below(6));
        std::vector<uint32_t> low;
        for (unsigned i = 0; i < small; ++i)
            low.push_back(static_cast<uint32_t>(rng.below(128)));
        low = sorted_unique(low);
        const unsigned copies = 1024 / static_cast<unsigned>(low.size()) >= 1024 ? 1024 : 512;
        std::vector<uint32_t> tree;
        for (uint32_t top = 0; top < copies && tree.size() + low.size() <= 1024; ++top)
            for (uint32_t l : low)
                tree.push_back((top << 7) | l);
        tree = sorted_unique(tree);
        BitWriter out;
        encode_tree(tree, kRegionLevels, out);
        BitReader in(out.bytes().data(), out.bytes().size());
        const TreeDecode decoded = decode_tree(in, kRegionLevels);
        const DecoderCycles model = decoder_cycles(decoded.code_lengths);
        const double rate = static_cast<double>(tree.size()) / model.cycles;
        if (rate > best_rate) {
            best_rate = rate;
            best = tree;
        }
    }
    return best;
}

// =============================================================================
// Fragment building
// =============================================================================

std::vector<uint8_t> with_checks(const FragmentHeader& header, const std::vector<uint8_t>& payload)
{
    std::vector<uint8_t> bytes = {static_cast<uint8_t>(header.event_id >> 8), static_cast<uint8_t>(header.event_id),
                                  header_byte2(header)};
    bytes.push_back(crc8(bytes.data(), 3));
    bytes.insert(bytes.end(), payload.begin(), payload.end());
    const uint16_t crc = crc16(bytes.data(), bytes.size());
    bytes.push_back(static_cast<uint8_t>(crc >> 8));
    bytes.push_back(static_cast<uint8_t>(crc));
    return bytes;
}

std::vector<uint8_t> tree_payload(const std::vector<uint32_t>& addresses, size_t* bits = nullptr)
{
    BitWriter out;
    encode_tree(addresses, kRegionLevels, out);
    if (bits)
        *bits = out.bits();
    out.pad_to_byte();
    return out.bytes();
}

std::vector<Char> to_chars(const std::vector<uint8_t>& bytes, uint32_t tag)
{
    std::vector<Char> out;
    out.push_back({sof_character(), tag});
    for (uint8_t byte : bytes)
        out.push_back({data_character(byte), tag});
    out.push_back({eof_character(), tag});
    return out;
}

struct Header {
    uint16_t id;
    uint8_t epoch;
    unsigned plane;
    unsigned region;
};

enum class Damage {
    none, header_bit, comma_in_header, marker_in_header, eof_in_header, sof_in_header, marker_in_body,
    comma_in_body, cut_in_body, marker_then_cut, payload_bit, one_check_byte, no_check_byte, extra_byte,
    short_tree, padding_bit, empty_payload, too_many, too_many_padding, too_many_crc, count
};

const char* damage_name(Damage damage)
{
    static const char* names[] = {"clean", "header bit", "comma in header", "marker in header", "EOF in header",
                                  "SOF in header", "marker in body", "comma in body", "cut in body",
                                  "marker then cut", "payload bit", "one check byte", "no check byte",
                                  "extra byte", "short tree", "padding bit", "empty payload", "too many hits",
                                  "too many hits, padding", "too many hits, CRC"};
    return names[static_cast<int>(damage)];
}

// Returns the characters of one fragment. cut is set when the fragment
// must be followed directly by the SOF of another.
std::vector<Char> build_fragment(Rng& rng, const Header& h, std::vector<uint32_t> hits, Damage damage,
                                 const std::string& kind, bool& cut)
{
    cut = false;
    const uint32_t tag = new_tag(std::string(kind) + ", " + damage_name(damage));
    FragmentHeader header;
    header.event_id = h.id;
    header.epoch = h.epoch;
    header.plane = static_cast<uint8_t>(h.plane);
    header.region = static_cast<uint8_t>(h.region);

    hits = sorted_unique(hits);
    if (damage == Damage::too_many || damage == Damage::too_many_padding || damage == Damage::too_many_crc) {
        while (hits.size() <= 1024) {
            const std::vector<uint32_t> extra = random_sparse(rng, 1100 - static_cast<unsigned>(hits.size()));
            hits.insert(hits.end(), extra.begin(), extra.end());
            hits = sorted_unique(hits);
        }
    } else if (hits.size() > 1024) {
        hits.resize(1024);
        header.truncated = true;
    }

    size_t bits = 0;
    std::vector<uint8_t> payload = tree_payload(hits, &bits);
    switch (damage) {
    case Damage::extra_byte:
        payload.push_back(static_cast<uint8_t>(rng.below(256)));
        break;
    case Damage::short_tree:
        if (payload.size() > 1)
            payload.pop_back();
        else
            payload[0] = 0xFF;
        break;
    case Damage::padding_bit:
    case Damage::too_many_padding:
        if (bits % 8 != 0)
            payload.back() |= static_cast<uint8_t>(1u << rng.below(8 - bits % 8));
        else
            payload.push_back(0x80);
        break;
    case Damage::empty_payload:
        payload.clear();
        break;
    default:
        break;
    }

    std::vector<uint8_t> bytes = with_checks(header, payload);
    switch (damage) {
    case Damage::header_bit:
        bytes[rng.below(4)] ^= static_cast<uint8_t>(1u << rng.below(8));
        break;
    case Damage::payload_bit:
    case Damage::too_many_crc:
        bytes[4 + rng.below(bytes.size() - 4)] ^= static_cast<uint8_t>(1u << rng.below(8));
        break;
    case Damage::one_check_byte:
        bytes.resize(5);
        break;
    case Damage::no_check_byte:
        bytes.resize(4);
        break;
    default:
        break;
    }

    std::vector<Char> chars = to_chars(bytes, tag);
    const size_t length = chars.size();
    switch (damage) {
    case Damage::comma_in_header:
        chars[1 + rng.below(4)].character = comma_character();
        break;
    case Damage::marker_in_header:
        chars[1 + rng.below(4)].character = error_character();
        break;
    case Damage::eof_in_header: {
        const size_t at = 1 + rng.below(4);
        chars.resize(at + 1);
        chars[at].character = eof_character();
        break;
    }
    case Damage::sof_in_header:
        chars.resize(1 + rng.below(4));
        tags[tag].sof_in_header = true;
        cut = true;
        break;
    case Damage::marker_in_body:
        chars[5 + rng.below(length - 6)].character = error_character();
        break;
    case Damage::comma_in_body:
        chars.insert(chars.begin() + 5 + static_cast<long>(rng.below(length - 5)), {comma_character(), tag});
        break;
    case Damage::cut_in_body:
        chars.resize(5 + rng.below(length - 5));
        cut = true;
        break;
    case Damage::marker_then_cut: {
        const size_t at = 5 + rng.below(length - 6);
        chars[at].character = error_character();
        chars.resize(at + 1 + rng.below(length - at - 1));
        cut = true;
        break;
    }
    default:
        break;
    }
    return chars;
}

// =============================================================================
// Batches
// =============================================================================

std::vector<uint32_t> random_hits(Rng& rng, TrafficGenerator& traffic, unsigned link, std::string& kind)
{
    const unsigned choice = static_cast<unsigned>(rng.below(20));
    const unsigned count = static_cast<unsigned>(portable_exp(rng.uniform(0.0, 6.931)));  // 1 to 1,024
    if (choice < 5) {
        kind = "sparse";
        return random_sparse(rng, count);
    }
    if (choice < 10) {
        kind = "clusters";
        return random_clusters(rng, count);
    }
    if (choice < 12) {
        kind = "block";
        const unsigned width = 1 + static_cast<unsigned>(rng.below(40));
        const unsigned height = 1 + static_cast<unsigned>(rng.below(1024 / width));
        return block(static_cast<unsigned>(rng.below(256)), static_cast<unsigned>(rng.below(512)), width, height);
    }
    if (choice < 15) {
        kind = "traffic";
        for (int attempt = 0; attempt < 50; ++attempt) {
            const Crossing crossing = traffic.next();
            std::vector<uint32_t> hits = region_hits(crossing.planes[link / 4], link % 4);
            if (!hits.empty())
                return hits;
        }
        return random_clusters(rng, count);
    }
    switch (choice) {
    case 15: kind = "single hit at 0"; return single_zero();
    case 16: kind = "lower chains"; return lower_chains(1024, 7);
    case 17: kind = "largest payload"; return upper_chains();
    case 18: kind = "alternating"; return alternating();
    default: kind = "over 1,024 hits"; return random_clusters(rng, 1025 + static_cast<unsigned>(rng.below(400)));
    }
}

uint16_t choose_id(Rng& rng, const HubTiming& timing, unsigned link, bool previous)
{
    const int64_t T = previous ? timing.previous.crossing : timing.current.crossing;
    const int64_t L = timing.latency[link];
    const int64_t M = timing.margin;
    const int64_t W = timing.window;
    const int64_t base = T - L;
    switch (rng.below(10)) {
    case 0:
        return static_cast<uint16_t>(base - W - 1 - static_cast<int64_t>(rng.below(2000)));
    case 1:
        return static_cast<uint16_t>(base + M + 1 + static_cast<int64_t>(rng.below(1000)));
    case 2: case 3:
        return static_cast<uint16_t>(T - static_cast<int64_t>(rng.below(static_cast<uint64_t>(std::max<int64_t>(1, L - M)))));
    case 4:
        return static_cast<uint16_t>(rng.next());
    default:
        return static_cast<uint16_t>(base - static_cast<int64_t>(rng.below(static_cast<uint64_t>(std::min<int64_t>(W, 3000) + 1))) +
                                     static_cast<int64_t>(rng.below(static_cast<uint64_t>(M + 1))));
    }
}

void update_timing(Bench& bench, Rng& rng)
{
    HubTiming& timing = bench.timing();
    static const uint32_t windows[] = {4096, 60000, 300, 20, 1000};
    if (rng.below(10) == 0)
        timing.window = windows[rng.below(5)];

    // M and the maximum latency change only at an event-ID reset and keep
    // L at or above M, as in operation. A latency below M has a case of its own.
    if (rng.below(8) == 0) {
        static const uint32_t margins[] = {0, 16, 40, 200};
        static const uint32_t latencies[] = {256, 300, 2000, 30000};
        if (rng.below(4) == 0)
            timing.margin = margins[rng.below(4)];
        if (rng.below(4) == 0)
            timing.max_latency = latencies[rng.below(4)];
        timing.event_id_reset();
        timing.advance(static_cast<int64_t>(rng.below(rng.below(2) ? 400 : 20000)));
        return;
    }
    if (timing.previous.valid && rng.below(6) == 0)
        timing.previous.valid = false;
    switch (rng.below(20)) {
    case 0: case 1:
        timing.advance(5000 + static_cast<int64_t>(rng.below(65000)));
        break;
    case 2:
        timing.advance(std::max<int64_t>(0, 65536 - (timing.current.crossing & 0xFFFF) - static_cast<int64_t>(rng.below(40))));
        break;
    default:
        timing.advance(static_cast<int64_t>(rng.below(rng.below(3) ? 200 : 5000)));
        break;
    }
}

Damage choose_damage(Rng& rng)
{
    if (rng.below(10) < 7)
        return Damage::none;
    return static_cast<Damage>(1 + rng.below(static_cast<uint64_t>(Damage::count) - 1));
}

void run_batch(Bench& bench, Rng& rng, TrafficGenerator& traffic, size_t batch)
{
    update_timing(bench, rng);
    for (int i = 0; i < 4; ++i)
        bench.cycle();

    // pacing and back pressure of this batch
    static const unsigned arrivals[] = {40, 40, 100, 101, 20};
    bench.arrival_percent = arrivals[rng.below(5)];
    static const unsigned readies[] = {100, 100, 80, 50, 20};
    bench.head_percent = readies[rng.below(5)];
    bench.hit_percent = readies[rng.below(5)];
    bench.end_percent = readies[rng.below(5)];

    const HubTiming& timing = bench.timing();
    const unsigned link = bench.link();
    const unsigned current_epoch = timing.current.reset_count & 7;
    const unsigned previous_epoch = (timing.current.reset_count - 1) & 7;

    const unsigned fragments = 1 + static_cast<unsigned>(rng.below(6));
    std::vector<Char> stream;
    for (unsigned f = 0; f < fragments || stream.empty(); ++f) {
        Header h{0, static_cast<uint8_t>(current_epoch), link / 4, link % 4};
        bool previous = false;
        const unsigned epoch_choice = static_cast<unsigned>(rng.below(20));
        if (epoch_choice < 3) {
            h.epoch = static_cast<uint8_t>(previous_epoch);
            previous = timing.previous.valid;
        } else if (epoch_choice < 4) {
            h.epoch = static_cast<uint8_t>((current_epoch + 1 + rng.below(6)) & 7);
        }
        if (rng.below(25) == 0) {
            const unsigned other = (link + 1 + static_cast<unsigned>(rng.below(15))) % 16;
            h.plane = other / 4;
            h.region = other % 4;
        }
        h.id = choose_id(rng, timing, link, previous);

        std::string kind;
        const std::vector<uint32_t> hits = random_hits(rng, traffic, link, kind);
        bool cut = false;
        const std::vector<Char> chars = build_fragment(rng, h, hits, choose_damage(rng), kind, cut);
        stream.insert(stream.end(), chars.begin(), chars.end());
        if (cut) {
            const Header after{choose_id(rng, timing, link, false), static_cast<uint8_t>(current_epoch), link / 4,
                               link % 4};
            const std::vector<Char> next = build_fragment(rng, after, random_sparse(rng, 1 + static_cast<unsigned>(rng.below(20))),
                                                          Damage::none, "after a cut", cut);
            stream.insert(stream.end(), next.begin(), next.end());
        }
        if (rng.below(2))
            stream.push_back({comma_character(), 0});
    }
    const bool end_comma = rng.below(4) != 0;
    if (end_comma && !(stream.back().character == comma_character()))
        stream.push_back({comma_character(), 0});

    for (const Char& c : stream)
        bench.source().push_back(c);

    // occasional arrival pause inside the stream
    uint64_t pause_at = rng.below(4) == 0 ? bench.cycles() + rng.below(300) : UINT64_MAX;
    uint64_t resume_at = UINT64_MAX;
    uint64_t limit = 200000;
    while (!bench.drained() && limit--) {
        if (bench.cycles() == pause_at) {
            bench.paused = true;
            resume_at = bench.cycles() + 20 + rng.below(200);
        }
        if (bench.cycles() == resume_at)
            bench.paused = false;
        bench.cycle();
    }
    bench.paused = false;
    const bool drained = bench.drained();
    check(drained, "batch %zu: decoder did not finish its fragments within 200,000 cycles", batch);
    if (!drained)
        bench.resynchronize();
    bench.compare_batch(batch);

    // idle only once a comma has followed the last EOF
    for (int i = 0; i < 24; ++i)
        bench.cycle();
    const bool idle = bench.model().idle();
    check(bench.top().link_idle == idle, "batch %zu: link_idle %d at rest, expected %d", batch, bench.top().link_idle,
          idle);
    check(bench.top().latency == bench.timing().latency[link], "batch %zu: latency %u, expected %u", batch,
          bench.top().latency, bench.timing().latency[link]);
}

// =============================================================================
// Link loss inside a fragment
// =============================================================================

void run_link_loss(Bench& bench, Rng& rng, size_t batch)
{
    const HubTiming& timing = bench.timing();
    const unsigned link = bench.link();
    bench.arrival_percent = 40;
    bench.head_percent = bench.hit_percent = bench.end_percent = 100;

    bool cut = false;
    const std::vector<uint32_t> hits = random_clusters(rng, 50 + static_cast<unsigned>(rng.below(400)));
    const uint16_t id = static_cast<uint16_t>(timing.current.crossing - timing.latency[link]);
    const Header h{id, static_cast<uint8_t>(timing.current.reset_count & 7), link / 4, link % 4};
    const std::vector<Char> chars = build_fragment(rng, h, hits, Damage::none, "link loss", cut);
    const size_t lose_after = 1 + rng.below(chars.size() - 2);
    for (const Char& c : chars)
        bench.source().push_back(c);
    bench.source().push_back({comma_character(), 0});

    size_t popped = 0;
    bench.on_pop = [&](const Character&) { ++popped; };
    uint64_t limit = 100000;
    while (popped < lose_after && limit--)
        bench.cycle();
    bench.on_pop = nullptr;
    const size_t flushes = bench.flushes;
    bench.trained = false;
    for (int i = 0; i < 30; ++i)
        bench.cycle();
    check(bench.flushes > flushes, "batch %zu: no flush within 30 cycles after link_trained fell", batch);
    bench.trained = true;

    limit = 100000;
    while (!bench.drained() && limit--)
        bench.cycle();
    check(bench.drained(), "batch %zu: decoder did not recover from the link loss", batch);
    if (!bench.drained())
        bench.resynchronize();
    bench.compare_batch(batch);
    for (int i = 0; i < 24; ++i)
        bench.cycle();
    check(bench.top().link_idle == bench.model().idle(), "batch %zu: link_idle %d after the link loss, expected %d",
          batch, bench.top().link_idle, bench.model().idle());
}

// =============================================================================
// Decoder rate on a full FIFO
// =============================================================================

// The 17 bits of a single hit have no steady state, so that pattern is
// decoded and compared but not timed
void measure_rate(Bench& bench, const char* name, const std::vector<uint32_t>& hits, bool timed = true)
{
    const HubTiming& timing = bench.timing();
    const unsigned link = bench.link();
    bench.head_percent = bench.hit_percent = bench.end_percent = 100;
    bench.arrival_percent = 101;

    FragmentHeader header;
    header.event_id = static_cast<uint16_t>(timing.current.crossing - timing.latency[link]);
    header.epoch = timing.current.reset_count & 7;
    header.plane = static_cast<uint8_t>(link / 4);
    header.region = static_cast<uint8_t>(link % 4);
    size_t bits = 0;
    const std::vector<uint8_t> payload = tree_payload(sorted_unique(hits), &bits);
    const std::vector<Char> chars = to_chars(with_checks(header, payload), new_tag(std::string("rate, ") + name));

    std::vector<uint64_t> pops;
    bench.on_pop = [&](const Character&) { pops.push_back(bench.cycles()); };
    for (const Char& c : chars)
        bench.source().push_back(c);
    bench.source().push_back({comma_character(), 0});
    uint64_t limit = 100000;
    while (!bench.drained() && limit--)
        bench.cycle();
    bench.on_pop = nullptr;
    check(bench.drained(), "rate %s: fragment not finished", name);
    bench.compare_batch(0);

    BitWriter probe;
    encode_tree(sorted_unique(hits), kRegionLevels, probe);
    BitReader in(probe.bytes().data(), probe.bytes().size());
    const TreeDecode decoded = decode_tree(in, kRegionLevels);
    const DecoderCycles model = decoder_cycles(decoded.code_lengths);

    // payload byte i is character 5 + i
    const size_t first = 16;
    const size_t last = payload.size() >= 32 ? payload.size() - 8 : 0;
    if (!timed) {
        std::printf("rate %-26s %5zu bits, %4zu hits, decoded only\n", name, bits, sorted_unique(hits).size());
        return;
    }
    check(last > first && pops.size() >= 5 + payload.size(), "rate %s: payload of %zu bytes not measured", name,
          payload.size());
    if (last <= first || pops.size() < 5 + payload.size())
        return;
    const double span = static_cast<double>(pops[5 + last] - pops[5 + first]);
    const double rate = 8.0 * static_cast<double>(last - first) / span;
    std::printf("rate %-26s %5zu bits, %4zu hits, %.3f bits per cycle over payload bytes %zu to %zu "
                "(model rule %.3f)\n",
                name, bits, sorted_unique(hits).size(), rate, first, last,
                static_cast<double>(decoded.bits) / model.cycles);
    check(rate >= 4.0, "rate %s: %.3f bits per cycle, below 4.0", name, rate);
}

// =============================================================================
// Directed cases
// =============================================================================

std::vector<Char> clean_fragment(Rng& rng, const Header& h, const std::vector<uint32_t>& hits, const char* kind)
{
    bool cut = false;
    return build_fragment(rng, h, hits, Damage::none, kind, cut);
}

void send_and_compare(Bench& bench, const std::vector<Char>& stream, size_t batch, const char* name)
{
    bench.arrival_percent = 40;
    bench.head_percent = bench.hit_percent = bench.end_percent = 100;
    for (const Char& c : stream)
        bench.source().push_back(c);
    bench.source().push_back({comma_character(), 0});
    const bool drained = bench.run_until_drained(100000);
    check(drained, "%s: decoder did not finish", name);
    if (!drained)
        bench.resynchronize();
    bench.compare_batch(batch);
}

void run_directed(Bench& bench, Rng& rng, size_t batch)
{
    HubTiming& timing = bench.timing();
    const unsigned link = bench.link();
    auto header = [&](int64_t id) {
        return Header{static_cast<uint16_t>(id), static_cast<uint8_t>(timing.current.reset_count & 7), link / 4,
                      link % 4};
    };

    // ID after T, refused although the margin is above the latency
    timing.margin = 200;
    timing.max_latency = 100;
    timing.event_id_reset();
    timing.advance(10000);
    for (int i = 0; i < 4; ++i)
        bench.cycle();
    send_and_compare(bench, clean_fragment(rng, header(10050), {5}, "ID 50 after T, L 100, M 200"), batch,
                     "ID after T");

    // Extension before the start of the epoch
    timing.margin = 16;
    timing.max_latency = 256;
    timing.event_id_reset();
    timing.advance(10);
    for (int i = 0; i < 4; ++i)
        bench.cycle();
    send_and_compare(bench, clean_fragment(rng, header(0xFFF0), {5}, "extension before the epoch"), batch + 1,
                     "before the epoch");

    // Extension across a 16-bit boundary
    timing.advance(3 * 65536 + 40);
    for (int i = 0; i < 4; ++i)
        bench.cycle();
    send_and_compare(bench, clean_fragment(rng, header(timing.current.crossing - 300), {7, 9}, "across 2^16"),
                     batch + 2, "across 2^16");

    // Just outside and just inside the window
    timing.window = 1000;
    const int64_t edge = timing.current.crossing - timing.latency[link] - timing.window;
    std::vector<Char> stream = clean_fragment(rng, header(edge - 1), {1}, "one before the window");
    const std::vector<Char> inside = clean_fragment(rng, header(edge), {2}, "first in the window");
    stream.insert(stream.end(), inside.begin(), inside.end());
    send_and_compare(bench, stream, batch + 3, "window edges");
    timing.window = 4096;

    // Causes 5, 6 and 7 and a SOF in the header, one fragment each
    const int64_t id = timing.current.crossing - timing.latency[link];
    std::vector<Char> causes;
    std::vector<Char> next = clean_fragment(rng, header(id), {3, 4, 5}, "error marker in the payload");
    next[6].character = error_character();
    causes.insert(causes.end(), next.begin(), next.end());
    next = clean_fragment(rng, header(id), {3, 4, 5}, "SOF in the payload");
    next.resize(7);
    causes.insert(causes.end(), next.begin(), next.end());
    next = clean_fragment(rng, header(id), {3, 4, 5}, "payload bit flipped");
    next[5].character.byte ^= 0x01;
    causes.insert(causes.end(), next.begin(), next.end());
    next = clean_fragment(rng, header(id), {3, 4, 5}, "SOF after H1");
    next.resize(3);
    tags[next[0].tag].sof_in_header = true;
    causes.insert(causes.end(), next.begin(), next.end());
    next = clean_fragment(rng, header(id), {3, 4, 5}, "clean after the causes");
    causes.insert(causes.end(), next.begin(), next.end());
    const size_t losses_causes = bench.losses;
    send_and_compare(bench, causes, batch + 4, "causes");
    check(bench.losses == losses_causes, "causes: %zu losses reported for markers inside published fragments",
          bench.losses - losses_causes);

    // Error marker between fragments. The link must not be idle from the
    // marker until a comma follows it, and the marker is reported once.
    stream = clean_fragment(rng, header(id), {30, 31}, "before a lone marker");
    stream.push_back({comma_character(), 0});
    send_and_compare(bench, stream, batch + 8, "before a lone marker");
    const size_t losses_before = bench.losses;
    bench.arrival_percent = 101;
    bench.source().push_back({error_character(), 0});
    bench.cycle();
    unsigned marker_idle = 0;
    for (int i = 0; i < 200; ++i) {
        marker_idle += bench.top().link_idle;
        bench.cycle();
    }
    check(marker_idle == 0, "lone marker: link_idle high for %u cycles before a comma followed the marker",
          marker_idle);
    check(bench.losses - losses_before == 1, "lone marker: %zu losses reported, expected 1",
          bench.losses - losses_before);
    stream = clean_fragment(rng, header(id), {32}, "after a lone marker");
    send_and_compare(bench, stream, batch + 9, "after a lone marker");
    for (int i = 0; i < 24; ++i)
        bench.cycle();
    check(bench.top().link_idle, "lone marker: link_idle low 24 cycles after the comma that followed");

    // Back-to-back fragments with the FIFO empty between them
    bench.arrival_percent = 101;
    bench.head_percent = bench.hit_percent = bench.end_percent = 100;
    stream = clean_fragment(rng, header(id), {10, 11}, "back to back, first");
    for (const Char& c : stream)
        bench.source().push_back(c);
    for (int i = 0; i < 100; ++i)
        bench.cycle();
    unsigned idle_cycles = 0;
    for (int i = 0; i < 200; ++i) {
        idle_cycles += bench.top().link_idle;
        bench.cycle();
    }
    check(idle_cycles == 0, "back to back: link_idle high for %u cycles between EOF and the next SOF", idle_cycles);
    stream = clean_fragment(rng, header(id), {12}, "back to back, second");
    send_and_compare(bench, stream, batch + 5, "back to back");
    for (int i = 0; i < 24; ++i)
        bench.cycle();
    check(bench.top().link_idle, "back to back: link_idle low 24 cycles after the closing comma");

    // Link loss in the cycle after H3 is read
    stream = clean_fragment(rng, header(id), {20, 21, 22}, "link loss after H3");
    for (const Char& c : stream)
        bench.source().push_back(c);
    size_t popped = 0;
    bench.on_pop = [&](const Character&) {
        if (++popped == 5)
            bench.trained = false;
    };
    bench.arrival_percent = 101;
    for (int i = 0; i < 200 && bench.trained; ++i)
        bench.cycle();
    bench.on_pop = nullptr;
    for (int i = 0; i < 30; ++i)
        bench.cycle();
    bench.trained = true;
    send_and_compare(bench, {}, batch + 6, "link loss after H3");

    // Small fragments queued behind a 1,024-hit fragment whose hits are held,
    // as behind a full fragment buffer, while the window passes the first two
    const int64_t base = timing.current.crossing - timing.latency[link];
    stream = clean_fragment(rng, header(base - 3000), upper_chains(), "largest, hits held");
    for (int k = 0; k < 6; ++k) {
        next = clean_fragment(rng, header(base - 2500 + 500 * k), block(10 + 20 * static_cast<unsigned>(k), 100, 3, 3),
                              k < 2 ? "behind the window after a stall" : "inside the window after a stall");
        stream.insert(stream.end(), next.begin(), next.end());
    }
    bench.arrival_percent = 101;
    bench.head_percent = bench.end_percent = 100;
    bench.hit_percent = 0;
    for (const Char& c : stream)
        bench.source().push_back(c);
    for (int i = 0; i < 2000; ++i)
        bench.cycle();
    const size_t compared = bench.fragments_compared;
    const size_t drops = bench.published_drops;
    timing.advance(2200);
    for (int i = 0; i < 4; ++i)
        bench.cycle();
    send_and_compare(bench, {}, batch + 7, "stall across the window");
    check(bench.fragments_compared - compared == 7 && bench.published_drops - drops == 2,
          "stall across the window: %zu fragments published, %zu of them dropped, expected 7 and 2",
          bench.fragments_compared - compared, bench.published_drops - drops);
}

}  // namespace

// =============================================================================
// Main
// =============================================================================

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    tags.push_back({"comma", false});

    Rng rng(2024);
    TrafficConfig config;
    config.profile = Profile::reference;
    config.mu = 60.0;
    config.seed = 3;
    TrafficGenerator traffic(config);

    Bench bench(6);
    bench.timing().advance(10000);
    for (int i = 0; i < 20; ++i)
        bench.cycle();

    // Rates first, from a quiet decoder
    measure_rate(bench, "single hit at 0", single_zero(), false);
    measure_rate(bench, "lower chains of 10", lower_chains(128, 10));
    measure_rate(bench, "lower chains of 7", lower_chains(1024, 7));
    measure_rate(bench, "largest payload", upper_chains());
    measure_rate(bench, "full block 32 x 32", block(0, 0, 32, 32));
    measure_rate(bench, "full block 4 x 256", block(100, 256, 4, 256));
    measure_rate(bench, "alternating", alternating());
    measure_rate(bench, "searched small trees", searched_tree(rng));

    run_directed(bench, rng, 10000);

    const size_t batches = 3000;
    for (size_t batch = 0; batch < batches; ++batch) {
        if (batch == batches / 2)
            bench.set_link(13);
        if (batch % 40 == 39)
            run_link_loss(bench, rng, batch);
        else
            run_batch(bench, rng, traffic, batch);
    }

    std::printf("%zu published fragments compared (%zu of the previous epoch), %zu hits, %zu published drops "
                "(%zu behind the window), %zu drops before publication, %zu losses reported\n",
                bench.fragments_compared, bench.previous_compared, bench.hits_compared, bench.published_drops,
                bench.stale_expected, bench.silent_drops, bench.losses);
    check(bench.losses > 0, "no loss was reported");
    std::printf("published drop causes:");
    for (unsigned c = 1; c < 16; ++c)
        if (bench.causes_seen[c])
            std::printf(" %u x%zu", c, bench.causes_seen[c]);
    std::printf("\n");
    for (unsigned c = 1; c <= 9; ++c)
        check(bench.causes_expected[c] > 0, "stimulus never made drop cause %u", c);
    for (unsigned want = 0; want < 16; ++want)
        for (unsigned got = 0; got < 16; ++got) {
            if (bench.cause_mismatches[want][got])
                std::printf("end_cause %u where %u was expected: %zu fragments\n", got, want,
                            bench.cause_mismatches[want][got]);
            if (bench.drop_mismatches[want][got])
                std::printf("drop_cause %u where %u was expected: %zu drops\n", got, want,
                            bench.drop_mismatches[want][got]);
        }
    std::printf("%ld passed, %ld failed\n", passed, failed);
    return failed ? 1 : 0;
}
