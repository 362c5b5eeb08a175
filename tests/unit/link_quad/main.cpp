// =============================================================================
// main.cpp    Plane receiver testbench on four model links
// =============================================================================

#include "Vtb_link_quad.h"
#include "verilated.h"

#include "hubmodel/hubmodel.hpp"

#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdio>
#include <deque>
#include <functional>
#include <memory>
#include <optional>
#include <string>
#include <vector>

using namespace hubmodel;

namespace {

// =============================================================================
// Check counts
// =============================================================================

long passed = 0;
long failed = 0;

void check(bool ok, const char* format, ...)
{
    if (ok) {
        ++passed;
        return;
    }
    ++failed;
    if (failed <= 60) {
        va_list args;
        va_start(args, format);
        std::printf("FAIL: ");
        std::vprintf(format, args);
        std::printf("\n");
        va_end(args);
    }
}

// =============================================================================
// Line and clocks
// =============================================================================

constexpr int kLinks = 4;
constexpr unsigned kTaps = 128;

constexpr int64_t kBitPs      = 3125;  // 320 Mb/s
constexpr int64_t kLinkHalfPs = 3125;  // clk_link 160 MHz
constexpr int64_t kCorePs     = 12500; // clk_core 80 MHz from PLL_T
constexpr int64_t kJitterPs   = 400;   // capture is random this close to a bit edge

// Limits of the checks
constexpr uint64_t kFewCycles      = 5;       // link_trained fall after the link reset edge
constexpr uint64_t kRetrainCycles  = 16;      // link_trained fall after a retrain request
constexpr uint64_t kLossCycles     = 400;     // fall after the noise starts, two loss periods and margin
constexpr uint64_t kCommaCycles    = 64;      // rise after the first comma at the kept tap
constexpr int64_t  kWriteLatencyPs = 200000;  // pad to link FIFO write
constexpr uint64_t kHandshake      = 1000;    // flush_done rise and fall
constexpr size_t   kAnchor         = 16;      // characters that place a read run among those sent
constexpr size_t   kFifoDepth      = 2048;
constexpr uint64_t kDeferChars     = 16;      // a corruption may wait this long for a neutral symbol

int64_t floor_div(int64_t a, int64_t b)
{
    const int64_t q = a / b;
    return (a % b != 0 && (a < 0) != (b < 0)) ? q - 1 : q;
}

// Comma pattern 0011111 or 1100000 starting at bit at
bool has_comma(const std::vector<bool>& bits, size_t at)
{
    static const bool pattern[7] = {0, 0, 1, 1, 1, 1, 1};
    bool same = true;
    bool inverted = true;
    for (size_t i = 0; i < 7; ++i) {
        same = same && bits[at + i] == pattern[i];
        inverted = inverted && bits[at + i] != pattern[i];
    }
    return same || inverted;
}

// Neutral symbol with a 6b part of weight +2 and a 4b part of weight -2 that
// no running disparity accepts. Put in place of a neutral symbol sent at
// negative disparity, it leaves the disparity negative, so only its own
// character is lost.
uint16_t invalid_symbol()
{
    for (uint16_t symbol = 0; symbol < 1024; ++symbol) {
        if (__builtin_popcount(symbol >> 4) != 4 || __builtin_popcount(symbol & 15) != 1)
            continue;
        Decoder8b10b negative(false);
        Decoder8b10b positive(true);
        if (!negative.decode(symbol).code_error || !positive.decode(symbol).code_error)
            continue;
        const std::vector<bool> bits = symbol_bits(symbol);
        bool comma = false;
        for (size_t at = 0; at + 7 <= bits.size(); ++at)
            comma = comma || has_comma(bits, at);
        if (!comma)
            return symbol;
    }
    return 0;
}

// =============================================================================
// Front end
// =============================================================================

struct Expected {
    Character character;
    uint64_t symbol = 0;
};

// Sends queued characters, then commas. Every symbol is also fed to the
// model receiver, whose output is the expected FIFO content.
class Transmitter {
public:
    Transmitter(bool positive, uint16_t invalid) : encoder_(positive), invalid_(invalid) {}

    void send(Character c, bool corrupt = false) { queue_.push_back({c, corrupt}); }

    // A corruption still waiting for a neutral symbol on an idle line
    void drop_corruption() { corrupt_pending_ = false; }

    size_t pending() const { return queue_.size(); }
    const std::vector<uint16_t>& symbols() const { return symbols_; }
    const std::vector<Expected>& expected() const { return expected_; }
    size_t corruptions() const { return corrupted_.size(); }

    bool bit(int64_t n)
    {
        if (n < 0)
            return false;
        const uint64_t index = static_cast<uint64_t>(n) / 10;
        while (symbols_.size() <= index)
            next_symbol();
        return (symbols_[index] >> (9 - n % 10)) & 1;
    }

private:
    // A corrupted character is replaced by the invalid symbol. When its own
    // symbol is not neutral at negative disparity, the next one that is
    // takes the replacement instead.
    void next_symbol()
    {
        Character c = comma_character();
        if (!queue_.empty()) {
            c = queue_.front().character;
            corrupt_pending_ = corrupt_pending_ || queue_.front().corrupt;
            queue_.pop_front();
        }
        const bool negative = !encoder_.positive();
        uint16_t symbol = encoder_.encode(c);
        if (corrupt_pending_ && negative && symbol_disparity(symbol) == 0) {
            corrupt_pending_ = false;
            corrupted_.push_back(symbols_.size());
            symbol = invalid_;
        }
        const std::optional<Character> out = model_.push(symbol);
        if (out)
            expected_.push_back({*out, symbols_.size()});
        symbols_.push_back(symbol);
    }

    Encoder8b10b encoder_;
    uint16_t invalid_;
    LinkReceiver model_;
    struct Item {
        Character character;
        bool corrupt;
    };
    std::deque<Item> queue_;
    std::vector<uint16_t> symbols_;
    std::vector<Expected> expected_;
    std::vector<uint64_t> corrupted_;
    bool corrupt_pending_ = false;
};

// Cable delay, slow phase wander and traffic content of one link
struct LineSetup {
    int64_t cable_ps;
    int64_t drift_ps;
    int64_t drift_period_ps;
    bool positive_start;
    unsigned corrupt_spacing;  // mean characters between corrupted symbols, 0 for none
    bool unused_controls;
};

enum class Line { clean, noisy, dead };

// =============================================================================
// Bench
// =============================================================================

struct Read {
    Character character;
    int64_t time = 0;
};

struct Change {
    uint64_t cycle;
    int64_t time;
    bool value;
    std::array<unsigned, kLinks> sweeps;  // full sweeps of each link's delay so far
};

struct Turn {
    int link;
    uint64_t cycle;
};

class Bench {
public:
    Bench(const std::array<LineSetup, kLinks>& setups, int64_t core_half_ps, int64_t core_offset_ps, uint64_t seed,
          uint16_t invalid)
        : setups_(setups), core_half_ps_(core_half_ps), rng_(seed)
    {
        for (int k = 0; k < kLinks; ++k)
            tx_.emplace_back(setups[k].positive_start, invalid);
        context_ = std::make_unique<VerilatedContext>();
        context_->randReset(2);
        context_->randSeed(static_cast<int>(seed & 0x7FFFFFFF));
        top_ = std::make_unique<Vtb_link_quad>(context_.get());
        top_->clk_link = 0;
        top_->clk_core = 0;
        top_->rst_link_n = 0;
        top_->rst_core_n = 0;
        top_->char_ready = 0;
        top_->flush = 0;
        top_->retrain = 0;
        top_->pad = 0;
        top_->eval();
        next_core_ = core_offset_ps;
        for (int k = 0; k < kLinks; ++k) {
            corrupt_countdown_[k] = setups[k].corrupt_spacing;
            last_tap_[k] = tap(k);
        }
    }

    ~Bench() { top_->final(); }

    Transmitter& tx(int k) { return tx_[k]; }
    Rng& rng() { return rng_; }
    int64_t now() const { return now_; }
    uint64_t cycle() const { return core_cycles_; }
    std::vector<Read>& reads(int k) { return reads_[k]; }

    std::array<bool, kLinks> reading{};
    std::array<bool, kLinks> flush{};
    std::array<bool, kLinks> traffic{};
    std::array<Line, kLinks> line{};
    unsigned ready_percent = 70;
    bool link_reset = true;
    bool core_reset = true;
    std::function<void()> on_cycle;

    // Status
    bool trained(int k) const { return (top_->link_trained >> k) & 1; }
    bool flush_done(int k) const { return (top_->flush_done >> k) & 1; }
    unsigned tap(int k) const { return (top_->cell_tap >> (7 * k)) & 0x7F; }
    unsigned loss_errors() const { return top_->loss_errors; }
    uint64_t loss_chars() const { return top_->loss_chars; }
    unsigned status_tap(int k) const { return (top_->status_tap >> (7 * k)) & 0x7F; }
    uint16_t code_errors(int k) const { return static_cast<uint16_t>(top_->status_code_errors >> (16 * k)); }
    uint16_t overflows(int k) const { return static_cast<uint16_t>(top_->status_overflows >> (16 * k)); }

    // Training record
    const std::vector<Change>& changes(int k) const { return changes_[k]; }
    const std::vector<Turn>& turns() const { return turns_; }
    unsigned turn_count(int k) const
    {
        unsigned count = 0;
        for (const Turn& turn : turns_)
            count += turn.link == k;
        return count;
    }
    unsigned sweeps(int k) const { return sweeps_[k]; }
    bool loading(int k) const { return !((top_->delay_load_n >> k) & 1); }
    unsigned falls(int k) const
    {
        unsigned count = 0;
        for (const Change& change : changes_[k])
            count += !change.value;
        return count;
    }

    // Time at the pad of the last bit of a symbol, -1 if it was never sampled
    int64_t arrival(int k, uint64_t symbol) const
    {
        return symbol < arrival_[k].size() ? arrival_[k][symbol] : -1;
    }

    void pulse_retrain(int k) { retrain_ |= 1u << k; }

    void stop_link_clock() { link_running_ = false; }

    // The front ends are clocked from the same PLL, so clk_link resumes on
    // its old edge grid and keeps its phase to the data.
    void start_link_clock()
    {
        link_running_ = true;
        const int64_t period = 2 * kLinkHalfPs;
        const int64_t edge_phase = top_->clk_link ? kLinkHalfPs : 0;
        next_link_ = edge_phase + period * (floor_div(now_ - edge_phase, period) + 1);
    }

    void cycles(uint64_t count)
    {
        const uint64_t end = core_cycles_ + count;
        while (core_cycles_ < end)
            step();
    }

    bool run_until(const std::function<bool()>& done, uint64_t limit)
    {
        const uint64_t end = core_cycles_ + limit;
        while (core_cycles_ < end) {
            if (done())
                return true;
            step();
        }
        return done();
    }

    int64_t phase(int k, int64_t time) const
    {
        const LineSetup& setup = setups_[k];
        const int64_t period = setup.drift_period_ps;
        const int64_t into = time % period;
        const int64_t rise = into < period / 2 ? into : period - into;
        return setup.cable_ps + setup.drift_ps * (4 * rise - period) / period;
    }

    // Distance of the sampling point from the nearest bit edge, in ps
    int64_t eye_margin(int k) const
    {
        const int64_t delay = static_cast<int64_t>(tap(k)) * top_->cell_step_ps;
        const int64_t position = ((-delay - phase(k, now_)) % kBitPs + kBitPs) % kBitPs;
        return std::min(position, kBitPs - position);
    }

    // One fragment with a gap of commas behind it
    void send_fragment(int k)
    {
        static const uint8_t unused_controls[] = {0x1C, 0x5C, 0x7C, 0x9C, 0xDC, 0xF7};
        static const unsigned gaps[] = {0, 0, 0, 1, 1, 2, 3, 5, 12, 30};

        const unsigned hits = rng_.below(8) == 0 ? 1 + rng_.below(300) : 1 + rng_.below(24);
        std::vector<uint32_t> addresses;
        for (unsigned h = 0; h < hits; ++h)
            addresses.push_back(static_cast<uint32_t>(rng_.below(1u << 17)));
        const Fragment fragment = encode_fragment(static_cast<uint16_t>(rng_.next()),
                                                  static_cast<uint8_t>(rng_.below(8)), 1, k, addresses);
        const std::vector<Character> characters = fragment.characters();
        size_t control_at = SIZE_MAX;
        uint8_t control = 0;
        if (setups_[k].unused_controls && rng_.below(5) == 0) {
            control_at = 1 + rng_.below(characters.size() - 1);
            control = unused_controls[rng_.below(sizeof unused_controls)];
        }

        const unsigned spacing = setups_[k].corrupt_spacing;
        for (size_t i = 0; i < characters.size(); ++i) {
            if (i == control_at && error_room(k)) {
                error_at_[k].push_back(queued_[k]);
                tx_[k].send({true, control});
                ++queued_[k];
            }
            bool corrupt = false;
            if (spacing != 0 && --corrupt_countdown_[k] == 0) {
                if (error_room(k)) {
                    corrupt = true;
                    error_at_[k].push_back(queued_[k]);
                    corrupt_countdown_[k] = spacing / 2 + rng_.below(spacing);
                } else {
                    corrupt_countdown_[k] = 1;
                }
            }
            tx_[k].send(characters[i], corrupt);
            ++queued_[k];
        }

        const unsigned gap = gaps[rng_.below(10)];
        for (unsigned g = 0; g < gap; ++g)
            tx_[k].send(comma_character());
        queued_[k] += gap;
    }

private:
    // Random errors are kept under the loss rule, so that a link is lost
    // only where a test means it to be. An unused control or a corruption
    // is left out while LOSS_ERRORS - 1 others lie within the characters
    // of one loss period before it, with room for a deferred corruption.
    bool error_room(int k)
    {
        std::deque<uint64_t>& errors = error_at_[k];
        while (!errors.empty() && errors.front() + loss_chars() + kDeferChars <= queued_[k])
            errors.pop_front();
        return errors.size() + 1 < loss_errors();
    }

    void step()
    {
        if (link_running_ && next_link_ <= next_core_)
            link_edge();
        else
            core_edge();
    }

    void link_edge()
    {
        now_ = next_link_;
        next_link_ += kLinkHalfPs;
        const bool rising = !top_->clk_link;

        uint8_t pads = 0;
        for (int k = 0; k < kLinks; ++k) {
            const int64_t delay = static_cast<int64_t>(tap(k)) * top_->cell_step_ps;
            const int64_t at = now_ - delay - phase(k, now_);
            const int64_t n = floor_div(at, kBitPs);
            const int64_t into = at - n * kBitPs;
            Transmitter& tx = tx_[k];
            bool value = tx.bit(n);
            if (into < kJitterPs && tx.bit(n - 1) != value && (rng_.next() & 1))
                value = !value;
            else if (kBitPs - into < kJitterPs && tx.bit(n + 1) != value && (rng_.next() & 1))
                value = !value;
            if (line[k] == Line::noisy && rng_.below(4) == 0)
                value = !value;
            if (line[k] == Line::dead)
                value = false;
            pads |= static_cast<uint8_t>(value) << k;

            if (n >= 0 && n % 10 == 9) {
                const uint64_t symbol = static_cast<uint64_t>(n / 10);
                if (arrival_[k].size() <= symbol)
                    arrival_[k].resize(symbol + 1, -1);
                if (arrival_[k][symbol] < 0)
                    arrival_[k][symbol] = now_;
            }
        }

        top_->pad = pads;
        top_->clk_link = rising;
        top_->eval();
    }

    void core_edge()
    {
        now_ = next_core_;
        next_core_ += core_half_ps_;
        if (top_->clk_core) {
            top_->clk_core = 0;
            top_->eval();
            return;
        }

        for (int k = 0; k < kLinks; ++k)
            if (((top_->char_valid & top_->char_ready) >> k) & 1)
                reads_[k].push_back({{((top_->char_k >> k) & 1) != 0,
                                      static_cast<uint8_t>(top_->char_data >> (8 * k))}, now_});
        top_->clk_core = 1;
        top_->eval();
        ++core_cycles_;

        uint8_t ready = 0;
        uint8_t flushes = 0;
        for (int k = 0; k < kLinks; ++k) {
            ready |= static_cast<uint8_t>(reading[k] && rng_.below(100) < ready_percent) << k;
            flushes |= static_cast<uint8_t>(flush[k]) << k;
        }
        top_->char_ready = ready;
        top_->flush = flushes;
        top_->retrain = retrain_;
        retrain_ = 0;
        top_->rst_core_n = !core_reset;
        top_->rst_link_n = !link_reset;
        top_->eval();

        watch_training();
        for (int k = 0; k < kLinks; ++k)
            if (traffic[k] && tx_[k].pending() < 48)
                send_fragment(k);
        if (on_cycle)
            on_cycle();
    }

    // A turn is a run of delay control activity on one link. A link's tap
    // may only move while it is untrained, one link at a time, and a scan
    // that another link's activity has cut must not end trained.
    void watch_training()
    {
        int active = 0;
        for (int k = 0; k < kLinks; ++k) {
            const bool moved = tap(k) != last_tap_[k] || loading(k) || ((top_->delay_move >> k) & 1);
            if (tap(k) == kTaps - 1 && last_tap_[k] != kTaps - 1)
                ++sweeps_[k];
            last_tap_[k] = tap(k);
            const bool now_trained = trained(k);

            if (moved) {
                ++active;
                check(!now_trained, "link %d: tap moved to %u while link_trained is high, cycle %llu", k, tap(k),
                      static_cast<unsigned long long>(core_cycles_));
                if (turn_ != k) {
                    turns_.push_back({k, core_cycles_});
                    turn_ = k;
                }
                scanned_[k] = true;
            }

            if (now_trained != was_trained_[k]) {
                changes_[k].push_back({core_cycles_, now_, now_trained, sweeps_});
                was_trained_[k] = now_trained;
                if (now_trained) {
                    check(ever_trained_[k] || scanned_[k], "link %d: link_trained rose before any scan, cycle %llu",
                          k, static_cast<unsigned long long>(core_cycles_));
                    check(!scanned_[k] || turn_ == k,
                          "link %d: link_trained rose after a scan cut by link %d, cycle %llu", k, turn_,
                          static_cast<unsigned long long>(core_cycles_));
                    if (turn_ == k)
                        turn_ = -1;
                    scanned_[k] = false;
                    ever_trained_[k] = true;
                }
            }
        }
        if (active > 1)
            check(false, "%d links' delays active in cycle %llu", active,
                  static_cast<unsigned long long>(core_cycles_));
    }

    std::array<LineSetup, kLinks> setups_;
    int64_t core_half_ps_;
    Rng rng_;
    std::vector<Transmitter> tx_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtb_link_quad> top_;
    int64_t now_ = 0;
    int64_t next_link_ = 0;
    int64_t next_core_ = 0;
    uint64_t core_cycles_ = 0;
    bool link_running_ = true;
    uint8_t retrain_ = 0;
    std::array<std::vector<Read>, kLinks> reads_;
    std::array<std::vector<int64_t>, kLinks> arrival_;
    std::array<unsigned, kLinks> corrupt_countdown_{};
    std::array<uint64_t, kLinks> queued_{};
    std::array<std::deque<uint64_t>, kLinks> error_at_;

    std::array<unsigned, kLinks> last_tap_{};
    std::array<unsigned, kLinks> sweeps_{};
    std::array<bool, kLinks> was_trained_{};
    std::array<bool, kLinks> ever_trained_{};
    std::array<bool, kLinks> scanned_{};
    std::array<std::vector<Change>, kLinks> changes_;
    std::vector<Turn> turns_;
    int turn_ = -1;
};

// =============================================================================
// Character streams
// =============================================================================

// A run of reads that must equal the characters sent. An exact run starts
// at a known expected character. A run after a flush is placed by its first
// characters, which must be new and must leave out nothing that reached
// the pad once the write side was released.
struct Stream {
    bool open = false;
    bool after_flush = false;
    size_t read_begin = 0;
    size_t expected_begin = 0;
    int64_t flush_time = 0;
    int64_t done_time = 0;
    uint16_t errors_begin = 0;
    std::string label;
};

class Streams {
public:
    explicit Streams(Bench& bench) : bench_(bench) {}

    void open_exact(int k, const std::string& label)
    {
        Stream& s = streams_[k];
        s = Stream{};
        s.open = true;
        s.read_begin = bench_.reads(k).size();
        s.expected_begin = bench_.tx(k).expected().size();
        s.errors_begin = bench_.code_errors(k);
        s.label = label;
    }

    void open_after_flush(int k, size_t read_begin, int64_t flush_time, int64_t done_time, const std::string& label)
    {
        Stream& s = streams_[k];
        s = Stream{};
        s.open = true;
        s.after_flush = true;
        s.read_begin = read_begin;
        s.flush_time = flush_time;
        s.done_time = done_time;
        s.label = label;
    }

    // A complete stream holds every character sent
    void close(int k, bool complete, size_t read_end)
    {
        Stream& s = streams_[k];
        if (!s.open)
            return;
        s.open = false;
        const std::vector<Read>& reads = bench_.reads(k);
        const std::vector<Expected>& expected = bench_.tx(k).expected();
        const char* label = s.label.c_str();

        size_t begin = s.read_begin;
        size_t start = s.expected_begin;
        if (s.after_flush && !place(k, s, begin, start))
            return;

        const size_t count = read_end - begin;
        size_t mismatches = 0;
        for (size_t i = 0; i < count; ++i) {
            const bool ok = start + i < expected.size() && reads[begin + i].character == expected[start + i].character;
            if (!ok && ++mismatches <= 3)
                std::printf("  link %d read %zu: k %d 0x%02X, expected k %d 0x%02X\n", k, begin + i,
                            reads[begin + i].character.k, reads[begin + i].character.byte,
                            start + i < expected.size() ? expected[start + i].character.k : -1,
                            start + i < expected.size() ? expected[start + i].character.byte : 0);
            if (!ok)
                break;
        }
        check(mismatches == 0, "link %d, %s: characters read differ from those sent", k, label);

        unsigned markers = 0;
        for (size_t i = start; i < std::min(expected.size(), start + count); ++i)
            markers += expected[i].character == error_character();
        std::printf("  link %d, %s: %zu characters compared, %u error markers%s\n", k, label, count, markers,
                    complete ? "" : ", cut");
        compared_ += count;

        if (!complete)
            return;
        check(count == expected.size() - start, "link %d, %s: %zu characters read, %zu sent", k, label, count,
              expected.size() - start);
        if (!s.after_flush) {
            const uint16_t counted = static_cast<uint16_t>(bench_.code_errors(k) - s.errors_begin);
            check(counted == markers, "link %d, %s: %u code errors counted, %u error markers sent", k, label,
                  counted, markers);
            errors_[k] += markers;
        }
    }

    void close_all()
    {
        for (int k = 0; k < kLinks; ++k)
            close(k, true, bench_.reads(k).size());
    }

    size_t compared() const { return compared_; }
    unsigned errors(int k) const { return errors_[k]; }

private:
    bool place(int k, const Stream& s, size_t& begin, size_t& start)
    {
        const std::vector<Read>& reads = bench_.reads(k);
        const std::vector<Expected>& expected = bench_.tx(k).expected();
        const char* label = s.label.c_str();

        begin = s.read_begin;
        std::vector<size_t> found;
        for (size_t at = 0; reads.size() >= begin + kAnchor && at + kAnchor <= expected.size(); ++at) {
            bool same = true;
            for (size_t i = 0; i < kAnchor && same; ++i)
                same = expected[at + i].character == reads[begin + i].character;
            if (same)
                found.push_back(at);
        }
        check(reads.size() >= begin + kAnchor, "link %d, %s: only %zu characters read after the flush", k, label,
              reads.size() - begin);
        check(found.size() == 1, "link %d, %s: first characters after the flush found %zu times among those sent", k,
              label, found.size());
        if (found.size() != 1)
            return false;
        start = found[0];

        // A comma run in progress at the flush is written again from one
        // comma, which the model has only at the start of the run.
        if (expected[start].character == comma_character() && start + 1 < expected.size() &&
            bench_.arrival(k, expected[start].symbol) < s.flush_time - kWriteLatencyPs &&
            bench_.arrival(k, expected[start + 1].symbol) >= s.flush_time) {
            ++begin;
            ++start;
        }

        const int64_t first = bench_.arrival(k, expected[start].symbol);
        check(first >= s.flush_time - kWriteLatencyPs,
              "link %d, %s: first character after the flush reached the pad at %.3f us, flush at %.3f us", k, label,
              first * 1e-6, s.flush_time * 1e-6);
        size_t due = start;
        for (size_t i = 0; i < start; ++i) {
            const int64_t time = bench_.arrival(k, expected[i].symbol);
            if (time >= s.done_time + kWriteLatencyPs) {
                due = i;
                break;
            }
        }
        check(due == start, "link %d, %s: %zu characters lost after flush_done at %.3f us", k, label, start - due,
              s.done_time * 1e-6);
        return true;
    }

    Bench& bench_;
    std::array<Stream, kLinks> streams_;
    std::array<unsigned, kLinks> errors_{};
    size_t compared_ = 0;
};

// =============================================================================
// Shared steps
// =============================================================================

void quiesce(Bench& bench, const char* name)
{
    for (int k = 0; k < kLinks; ++k)
        bench.traffic[k] = false;
    const bool drained = bench.run_until(
        [&] {
            for (int k = 0; k < kLinks; ++k)
                if (bench.tx(k).pending() != 0)
                    return false;
            return true;
        },
        200000);
    check(drained, "%s: line queues not sent within 200,000 cycles", name);
    bench.cycles(3000);
}

// Flush handshake from the read side
struct FlushPoint {
    size_t read_begin;
    int64_t flush_time;
    int64_t done_time;
};

FlushPoint flush_link(Bench& bench, int k, const char* name)
{
    // A transfer in the cycle that raises the flush still counts as read
    // ahead of it.
    bench.flush[k] = true;
    bench.cycles(1);
    const int64_t flush_time = bench.now();
    bench.cycles(1);
    FlushPoint point{bench.reads(k).size(), flush_time, 0};
    const bool raised = bench.run_until([&] { return bench.flush_done(k); }, kHandshake);
    check(raised, "%s: link %d flush_done not raised within %llu cycles", name, k,
          static_cast<unsigned long long>(kHandshake));
    point.done_time = bench.now();
    bench.flush[k] = false;
    const bool dropped = bench.run_until([&] { return !bench.flush_done(k); }, kHandshake);
    check(dropped, "%s: link %d flush_done not dropped within %llu cycles", name, k,
          static_cast<unsigned long long>(kHandshake));
    return point;
}

// Cycle of the first change of link_trained to value at or after cycle from
std::optional<Change> first_change(const Bench& bench, int k, uint64_t from, bool value)
{
    for (const Change& change : bench.changes(k))
        if (change.cycle >= from && change.value == value)
            return change;
    return std::nullopt;
}

void check_tap_report(Bench& bench, int k, const char* name)
{
    check(bench.status_tap(k) == bench.tap(k), "%s: link %d reports tap %u, its cell is at %u", name, k,
          bench.status_tap(k), bench.tap(k));
    check(bench.eye_margin(k) > kJitterPs, "%s: link %d tap %u samples %lld ps from a bit edge", name, k, bench.tap(k),
          static_cast<long long>(bench.eye_margin(k)));
}

// A loss period of LOSS_CHARS characters can hold no more than
// LOSS_ERRORS - 1 error markers of the sent stream, or the link is lost by
// the loss rule. Any LOSS_CHARS + 1 symbols cover at most one period, with a
// symbol to spare for the decoder's take of a character.
void check_loss_margin(Bench& bench, int k, const char* name)
{
    const bool rule = bench.loss_errors() >= 2 && bench.loss_chars() >= 2;
    check(rule, "%s: loss rule of %u errors in %llu characters", name, bench.loss_errors(),
          static_cast<unsigned long long>(bench.loss_chars()));
    if (!rule)
        return;

    std::vector<uint64_t> markers;
    for (const Expected& e : bench.tx(k).expected())
        if (e.character == error_character())
            markers.push_back(e.symbol);
    const size_t span = bench.loss_errors() - 1;
    uint64_t first = 0;
    uint64_t last = 0;
    for (size_t i = 0; i + span < markers.size() && last == 0; ++i)
        if (markers[i + span] - markers[i] <= bench.loss_chars()) {
            first = markers[i];
            last = markers[i + span];
        }
    check(last == 0, "%s: stimulus sends link %d %u error markers within symbols %llu to %llu", name, k,
          bench.loss_errors(), static_cast<unsigned long long>(first), static_cast<unsigned long long>(last));
}

// Training, with each link's traffic started while the others are scanned
bool train_all(Bench& bench, Streams& streams, const std::array<bool, kLinks>& live, uint64_t limit, const char* name)
{
    std::array<uint64_t, kLinks> start_at{};
    start_at.fill(0);
    bench.on_cycle = [&] {
        for (int k = 0; k < kLinks; ++k) {
            if (!live[k] || bench.traffic[k])
                continue;
            if (start_at[k] == 0 && bench.trained(k)) {
                start_at[k] = bench.cycle() + 750;
                check(bench.eye_margin(k) > kJitterPs, "%s: link %d trained at tap %u, %lld ps from a bit edge", name,
                      k, bench.tap(k), static_cast<long long>(bench.eye_margin(k)));
            }
            if (start_at[k] != 0 && bench.cycle() == start_at[k]) {
                check(bench.code_errors(k) == 0, "%s: link %d counted %u code errors during training", name, k,
                      bench.code_errors(k));
                check(bench.status_tap(k) == bench.tap(k), "%s: link %d reports tap %u, its cell is at %u", name, k,
                      bench.status_tap(k), bench.tap(k));
                streams.open_exact(k, "from training");
                bench.traffic[k] = true;
            }
        }
    };
    const bool done = bench.run_until(
        [&] {
            for (int k = 0; k < kLinks; ++k)
                if (live[k] && !bench.traffic[k])
                    return false;
            return true;
        },
        limit);
    bench.on_cycle = nullptr;
    for (int k = 0; k < kLinks; ++k) {
        if (!live[k])
            continue;
        check(bench.traffic[k], "%s: link %d not trained within %llu cycles", name, k,
              static_cast<unsigned long long>(limit));
        const std::optional<Change> rise = first_change(bench, k, 0, true);
        if (rise)
            std::printf("  link %d trained at cycle %llu, tap %u\n", k, static_cast<unsigned long long>(rise->cycle),
                        bench.tap(k));
    }
    return done;
}

// Data stretch that decides when the next comma comes after a link reset
struct Stretch {
    std::array<uint64_t, kLinks> comma_symbol;
};

Stretch queue_stretch(Bench& bench)
{
    Stretch stretch{};
    for (int k = 0; k < kLinks; ++k) {
        check(bench.tx(k).pending() == 0, "link %d: line not idle ahead of the data stretch", k);
        bench.tx(k).drop_corruption();
        const unsigned length = 120 + 60 * k;
        stretch.comma_symbol[k] = bench.tx(k).symbols().size() + length;
        for (unsigned i = 0; i < length; ++i)
            bench.tx(k).send(data_character(static_cast<uint8_t>(bench.rng().next())));
    }
    return stretch;
}

void check_realign(Bench& bench, Streams& streams, const Stretch& stretch, uint64_t release, int64_t release_time,
                   const char* name)
{
    const bool back = bench.run_until(
        [&] {
            for (int k = 0; k < kLinks; ++k)
                if (!bench.trained(k))
                    return false;
            return true;
        },
        5000);
    check(back, "%s: links not trained again within 5,000 cycles of the release", name);

    for (int k = 0; k < kLinks; ++k) {
        const int64_t comma = bench.arrival(k, stretch.comma_symbol[k]);
        check(comma > release_time, "%s: link %d comma at %.3f us is not after the release at %.3f us", name, k,
              comma * 1e-6, release_time * 1e-6);
        const std::optional<Change> rise = first_change(bench, k, release, true);
        if (!rise)
            continue;
        check(comma >= 0 && rise->time > comma, "%s: link %d link_trained rose at %.3f us, first comma at %.3f us",
              name, k, rise->time * 1e-6, comma * 1e-6);
        check(comma >= 0 && rise->time <= comma + static_cast<int64_t>(kCommaCycles) * kCorePs,
              "%s: link %d link_trained rose at %.3f us, more than %llu cycles after the comma at %.3f us", name, k,
              rise->time * 1e-6, static_cast<unsigned long long>(kCommaCycles), comma * 1e-6);
        std::printf("  link %d: comma at %.3f us, link_trained at %.3f us\n", k, comma * 1e-6, rise->time * 1e-6);
    }

    // Traffic again, then a flush per link from the read side
    for (int k = 0; k < kLinks; ++k)
        bench.traffic[k] = true;
    bench.cycles(300);
    for (int k = 0; k < kLinks; ++k) {
        const FlushPoint point = flush_link(bench, k, name);
        streams.open_after_flush(k, point.read_begin, point.flush_time, point.done_time, std::string(name) + ", flush");
        bench.cycles(100 + 150 * k);
    }
    bench.cycles(4000);
    quiesce(bench, name);
    streams.close_all();
}

// =============================================================================
// Four links with drifting phases
// =============================================================================

struct Plane {
    const char* title;
    std::array<LineSetup, kLinks> setups;
    int64_t core_half_ps;
    int64_t core_offset_ps;
    uint64_t seed;
    int retrained;                      // link asked to retrain
    int noisy;                          // link lost to noise
    uint64_t retrain_delay;             // cycles from the noise to the retrain request
    std::array<size_t, kLinks> hold;    // characters held before the flush or the read
    std::array<bool, kLinks> flushing;
};

void run_plane(const Plane& plane, uint16_t invalid)
{
    std::printf("%s\n", plane.title);
    Bench bench(plane.setups, plane.core_half_ps, plane.core_offset_ps, plane.seed, invalid);
    Streams streams(bench);
    for (int k = 0; k < kLinks; ++k)
        bench.reading[k] = true;

    // Training after configuration
    bench.cycles(16);
    bench.core_reset = false;
    bench.link_reset = false;
    bench.cycles(40);
    for (int k = 0; k < kLinks; ++k)
        check(!bench.trained(k), "training: link %d trained 40 cycles after the resets", k);
    train_all(bench, streams, {true, true, true, true}, 400000, "training");
    for (int k = 0; k < kLinks; ++k)
        check(bench.turn_count(k) == 1, "training: link %d had %u turns", k, bench.turn_count(k));
    for (const Turn& turn : bench.turns()) {
        const std::optional<Change> rise = first_change(bench, turn.link, 0, true);
        if (rise)
            std::printf("  link %d scanned from cycle %llu for %llu cycles\n", turn.link,
                        static_cast<unsigned long long>(turn.cycle),
                        static_cast<unsigned long long>(rise->cycle - turn.cycle));
    }

    // Traffic with code errors, and on link 0 one error short of a loss
    // inside one loss period, fenced by commas from the random errors
    bench.cycles(8000);
    Transmitter& tx0 = bench.tx(0);
    bench.traffic[0] = false;
    const bool idle = bench.run_until([&] { return tx0.pending() == 0; }, 20000);
    check(idle, "traffic: link 0 queue not sent within 20,000 cycles");
    tx0.drop_corruption();
    for (int i = 0; i < 70; ++i)
        tx0.send(comma_character());
    tx0.send(sof_character());
    for (uint8_t control : {0x1C, 0x5C, 0x7C}) {
        tx0.send(data_character(control));
        tx0.send({true, control});
    }
    tx0.send(eof_character());
    for (int i = 0; i < 70; ++i)
        tx0.send(comma_character());
    bench.traffic[0] = true;
    bench.cycles(8000);
    quiesce(bench, "traffic");
    streams.close_all();
    for (int k = 0; k < kLinks; ++k) {
        check_loss_margin(bench, k, "traffic");
        check(bench.falls(k) == 0, "traffic: link %d lost link_trained %u times", k, bench.falls(k));
    }
    for (int k = 0; k < kLinks; ++k) {
        const bool errors = plane.setups[k].corrupt_spacing != 0 || plane.setups[k].unused_controls;
        bool distinct = errors == (streams.errors(k) > 0);
        for (int j = 0; j < k; ++j)
            distinct = distinct && (streams.errors(k) == 0 || streams.errors(j) != streams.errors(k));
        check(distinct, "traffic: stimulus gives link %d %u error markers, not a count of its own", k,
              streams.errors(k));
    }

    // Retrain request and noise
    const int retrained = plane.retrained;
    const int noisy = plane.noisy;
    std::printf("retrain of link %d, noise on link %d\n", retrained, noisy);
    const size_t turns_at_disturbance = bench.turns().size();
    std::array<unsigned, kLinks> turns_before{};
    std::array<unsigned, kLinks> falls_before{};
    for (int k = 0; k < kLinks; ++k) {
        turns_before[k] = bench.turn_count(k);
        falls_before[k] = bench.falls(k);
        streams.open_exact(k, "retrain and noise");
        bench.traffic[k] = true;
    }

    // A tap is judged by its code errors and by a comma within
    // ACQUIRE_CHARS, which the short settings here make 64 characters. The
    // front ends of the two links therefore go idle until they are trained
    // again, and the other two keep their traffic.
    bench.cycles(2000);
    streams.close(noisy, false, bench.reads(noisy).size());
    bench.traffic[noisy] = false;
    bench.line[noisy] = Line::noisy;
    bench.cycles(1);
    const uint64_t noise_start = bench.cycle();
    uint64_t request = UINT64_MAX;

    // Code errors seen while untrained are not counted, from eight cycles
    // after the fall to the next rise
    std::array<std::optional<Change>, kLinks> fall;
    std::array<std::optional<uint16_t>, kLinks> errors_untrained;
    std::array<bool, kLinks> back{};
    bench.on_cycle = [&] {
        if (request == UINT64_MAX && bench.cycle() >= noise_start + plane.retrain_delay) {
            streams.close(retrained, false, bench.reads(retrained).size());
            bench.traffic[retrained] = false;
            bench.pulse_retrain(retrained);
            request = bench.cycle() + 1;
        }
        if (bench.cycle() == noise_start + 600)
            bench.line[noisy] = Line::clean;
        for (int k : {retrained, noisy}) {
            const uint64_t from = k == noisy ? noise_start : request;
            if (bench.cycle() < from)
                continue;
            if (!fall[k]) {
                fall[k] = first_change(bench, k, from, false);
                continue;
            }
            if (bench.cycle() == fall[k]->cycle + 8)
                errors_untrained[k] = bench.code_errors(k);
            if (back[k] || !bench.trained(k))
                continue;
            back[k] = true;
            bench.traffic[k] = true;
            check(errors_untrained[k] && bench.code_errors(k) == *errors_untrained[k],
                  "retrain: link %d counted code errors while untrained", k);
            check_tap_report(bench, k, "retrain");
        }
    };
    const bool retrained_both = bench.run_until([&] { return back[retrained] && back[noisy]; }, 150000);
    bench.on_cycle = nullptr;
    check(retrained_both, "retrain: links %d and %d not trained again within 150,000 cycles", retrained, noisy);
    check(fall[retrained] && fall[retrained]->cycle - request <= kRetrainCycles,
          "retrain: link %d link_trained not low within %llu cycles of the request", retrained,
          static_cast<unsigned long long>(kRetrainCycles));
    check(fall[noisy] && fall[noisy]->cycle - noise_start <= kLossCycles,
          "noise: link %d link_trained not low within %llu cycles", noisy,
          static_cast<unsigned long long>(kLossCycles));
    if (fall[retrained])
        std::printf("  link %d: link_trained low %llu cycles after the retrain request\n", retrained,
                    static_cast<unsigned long long>(fall[retrained]->cycle - request));
    if (fall[noisy])
        std::printf("  link %d: link_trained low %llu cycles after the noise started\n", noisy,
                    static_cast<unsigned long long>(fall[noisy]->cycle - noise_start));
    for (size_t i = turns_at_disturbance; i < bench.turns().size(); ++i) {
        const Turn& turn = bench.turns()[i];
        const std::optional<Change> rise = first_change(bench, turn.link, turn.cycle, true);
        std::printf("  link %d scanned from cycle %llu, %llu cycles after the noise, trained at cycle %llu\n",
                    turn.link, static_cast<unsigned long long>(turn.cycle),
                    static_cast<unsigned long long>(turn.cycle - noise_start),
                    rise ? static_cast<unsigned long long>(rise->cycle) : 0ull);
    }

    bench.cycles(200);
    for (int k : {retrained, noisy}) {
        const FlushPoint point = flush_link(bench, k, "retrain");
        streams.open_after_flush(k, point.read_begin, point.flush_time, point.done_time, "after the retrain");
    }
    bench.cycles(3000);
    quiesce(bench, "retrain");
    streams.close_all();
    for (int k = 0; k < kLinks; ++k) {
        const unsigned extra = k == retrained || k == noisy ? 1 : 0;
        check(bench.turn_count(k) == turns_before[k] + extra, "retrain: link %d had %u turns, %u expected", k,
              bench.turn_count(k) - turns_before[k], extra);
        check(bench.falls(k) == falls_before[k] + extra, "retrain: link %d lost link_trained %u times", k,
              bench.falls(k) - falls_before[k]);
    }

    // Link reset with clk_link running
    std::printf("link reset, clk_link running\n");
    std::array<unsigned, kLinks> taps{};
    for (int k = 0; k < kLinks; ++k)
        taps[k] = bench.tap(k);
    const size_t turns_at_reset = bench.turns().size();
    Stretch stretch = queue_stretch(bench);
    bench.cycles(20);
    bench.link_reset = true;
    bench.cycles(1);
    uint64_t asserted = bench.cycle();
    bench.cycles(60);
    for (int k = 0; k < kLinks; ++k) {
        const std::optional<Change> low = first_change(bench, k, asserted, false);
        check(low && low->cycle - asserted <= kFewCycles, "link reset: link %d link_trained not low within %llu cycles",
              k, static_cast<unsigned long long>(kFewCycles));
        if (low)
            std::printf("  link %d: link_trained low %llu cycles after the reset\n", k,
                        static_cast<unsigned long long>(low->cycle - asserted));
    }
    bench.link_reset = false;
    check_realign(bench, streams, stretch, bench.cycle(), bench.now(), "link reset");
    for (int k = 0; k < kLinks; ++k)
        check(bench.tap(k) == taps[k] && bench.status_tap(k) == taps[k],
              "link reset: link %d tap %u, status %u, kept tap %u", k, bench.tap(k), bench.status_tap(k), taps[k]);
    check(bench.turns().size() == turns_at_reset, "link reset: %zu new turns",
          bench.turns().size() - turns_at_reset);

    // Link reset with clk_link stopped
    std::printf("link reset, clk_link stopped\n");
    bench.stop_link_clock();
    bench.cycles(10);
    bench.link_reset = true;
    bench.cycles(1);
    asserted = bench.cycle();
    bench.cycles(200);
    for (int k = 0; k < kLinks; ++k) {
        const std::optional<Change> low = first_change(bench, k, asserted, false);
        check(low && low->cycle - asserted <= kFewCycles,
              "stopped clock: link %d link_trained not low within %llu cycles", k,
              static_cast<unsigned long long>(kFewCycles));
        if (low)
            std::printf("  link %d: link_trained low %llu cycles after the reset\n", k,
                        static_cast<unsigned long long>(low->cycle - asserted));
    }
    bench.start_link_clock();
    bench.cycles(20);
    stretch = queue_stretch(bench);
    bench.cycles(20);
    bench.link_reset = false;
    check_realign(bench, streams, stretch, bench.cycle(), bench.now(), "stopped clock");
    for (int k = 0; k < kLinks; ++k)
        check(bench.tap(k) == taps[k] && bench.status_tap(k) == taps[k],
              "stopped clock: link %d tap %u, status %u, kept tap %u", k, bench.tap(k), bench.status_tap(k),
              taps[k]);
    check(bench.turns().size() == turns_at_reset, "stopped clock: %zu new turns",
          bench.turns().size() - turns_at_reset);

    // Flush with characters held on some links, the others read on
    std::printf("flush with characters held\n");
    std::array<uint16_t, kLinks> overflows{};
    for (int k = 0; k < kLinks; ++k) {
        overflows[k] = bench.overflows(k);
        streams.open_exact(k, "flush with characters held");
        bench.traffic[k] = true;
    }
    bench.cycles(500);
    std::array<size_t, kLinks> held_from{};
    for (int k = 0; k < kLinks; ++k) {
        bench.reading[k] = false;
        held_from[k] = bench.tx(k).expected().size();
    }
    auto held = [&](int k) { return bench.tx(k).expected().size() - held_from[k]; };
    const std::array<size_t, kLinks>& hold = plane.hold;
    const std::array<bool, kLinks>& flushing = plane.flushing;
    std::array<bool, kLinks> resumed{};
    const bool all_resumed = bench.run_until(
        [&] {
            for (int k = 0; k < kLinks; ++k) {
                if (resumed[k] || held(k) < hold[k])
                    continue;
                resumed[k] = true;
                std::printf("  link %d: %zu characters held%s\n", k, held(k), flushing[k] ? ", flushed" : "");
                if (flushing[k]) {
                    streams.close(k, false, bench.reads(k).size());
                    const FlushPoint point = flush_link(bench, k, "held");
                    streams.open_after_flush(k, point.read_begin, point.flush_time, point.done_time,
                                             "after the held flush");
                }
                bench.reading[k] = true;
            }
            return resumed[0] && resumed[1] && resumed[2] && resumed[3];
        },
        100000);
    check(all_resumed, "held: FIFOs not filled within 100,000 cycles");
    bench.cycles(3000);
    quiesce(bench, "held");
    streams.close_all();
    for (int k = 0; k < kLinks; ++k) {
        const uint16_t counted = static_cast<uint16_t>(bench.overflows(k) - overflows[k]);
        if (hold[k] > kFifoDepth)
            check(counted > 0, "held: link %d held %zu characters, no overflow", k, hold[k]);
        else
            check(counted == 0, "held: link %d held %zu characters, %u overflows", k, hold[k], counted);
    }
    for (int k = 0; k < kLinks; ++k) {
        check(bench.trained(k), "end: link %d not trained", k);
        check_tap_report(bench, k, "end");
    }
    std::printf("  %zu characters compared, %llu cycles\n", streams.compared(),
                static_cast<unsigned long long>(bench.cycle()));

    // No comma pattern off the symbol boundaries
    for (int k = 0; k < kLinks; ++k) {
        const std::vector<bool> bits = serialize(bench.tx(k).symbols());
        size_t false_commas = 0;
        for (size_t at = 0; at + 7 <= bits.size(); ++at)
            if (at % 10 != 0 && has_comma(bits, at))
                ++false_commas;
        check(false_commas == 0, "link %d: %zu comma patterns off the symbol boundaries in the stimulus", k,
              false_commas);
        check(plane.setups[k].corrupt_spacing == 0 || bench.tx(k).corruptions() > 0,
              "link %d: stimulus lacks corrupted symbols", k);
    }
}

// =============================================================================
// Dead link
// =============================================================================

void run_dead(uint16_t invalid)
{
    std::printf("link 2 without transitions, clk_core from PLL_F\n");
    const std::array<LineSetup, kLinks> setups = {{
        { 5100, 150, 820000000, true,  200, true},
        {12640, 240, 510000000, false, 300, false},
        {21900, 0,   900000000, false,   0, false},
        {26480, 190, 640000000, true,  150, true},
    }};
    Bench bench(setups, 6253, 4100, 202, invalid);
    Streams streams(bench);
    for (int k = 0; k < kLinks; ++k)
        bench.reading[k] = true;
    bench.line[2] = Line::dead;

    bench.cycles(16);
    bench.core_reset = false;
    bench.link_reset = false;
    train_all(bench, streams, {true, true, false, true}, 300000, "dead link");

    // Every live link trains ahead of the dead link's second turn and
    // before its second sweep of the delay range
    unsigned dead_turns = 0;
    uint64_t second_turn = UINT64_MAX;
    for (const Turn& turn : bench.turns())
        if (turn.link == 2 && ++dead_turns == 2)
            second_turn = turn.cycle;
    check(dead_turns >= 1, "dead link: link 2 never scanned");
    for (int k : {0, 1, 3}) {
        const std::optional<Change> rise = first_change(bench, k, 0, true);
        check(rise && rise->cycle < second_turn, "dead link: link %d trained after the second turn of the dead link", k);
        check(bench.turn_count(k) == 1, "dead link: link %d had %u turns", k, bench.turn_count(k));
        check(rise && rise->sweeps[2] <= 1, "dead link: link %d trained after %u sweeps of the dead link", k,
              rise ? rise->sweeps[2] : 0);
    }

    // A full sweep of the dead link under traffic, then the link comes
    // alive as its next scan loads the delay
    const unsigned start_sweeps = bench.sweeps(2);
    const bool swept = bench.run_until(
        [&] { return bench.sweeps(2) > start_sweeps && bench.loading(2); }, 120000);
    check(swept, "dead link: link 2 not scanned again within 120,000 cycles");
    check(!bench.trained(2) && bench.changes(2).empty(), "dead link: link 2 trained without transitions");
    check(bench.code_errors(2) == 0, "dead link: link 2 counted %u code errors", bench.code_errors(2));
    bench.line[2] = Line::clean;
    const unsigned alive_sweeps = bench.sweeps(2);
    std::printf("  link 2 alive at cycle %llu after %u sweeps\n", static_cast<unsigned long long>(bench.cycle()),
                alive_sweeps);

    std::array<bool, kLinks> live = {false, false, true, false};
    const uint64_t alive_at = bench.cycle();
    train_all(bench, streams, live, 60000, "revived link");
    const std::optional<Change> revived = first_change(bench, 2, 0, true);
    if (revived)
        std::printf("  link 2 trained %llu cycles after it came alive\n",
                    static_cast<unsigned long long>(revived->cycle - alive_at));
    check(bench.sweeps(2) == alive_sweeps + 1, "revived link: link 2 trained after %u sweeps, one expected",
          bench.sweeps(2) - alive_sweeps);
    check_tap_report(bench, 2, "revived link");
    bench.cycles(3000);
    quiesce(bench, "dead link");
    streams.close_all();
    for (int k = 0; k < kLinks; ++k) {
        check(bench.falls(k) == 0, "dead link: link %d lost link_trained %u times", k, bench.falls(k));
        check(bench.trained(k), "dead link: link %d not trained at the end", k);
    }
    std::printf("  %zu turns, %zu characters compared, %llu cycles\n", bench.turns().size(), streams.compared(),
                static_cast<unsigned long long>(bench.cycle()));
}

}  // namespace

// =============================================================================
// Main
// =============================================================================

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    const uint16_t invalid = invalid_symbol();
    check(invalid != 0, "no neutral invalid 10-bit symbol found");

    const Plane planes[] = {
        {"four links, cable delays 2.3 to 31.0 ns, drifting phases, clk_core from PLL_T",
         {{
             { 2300, 260, 700000000, false, 180, true},
             { 9870, 310, 430000000, true,  260, true},
             {17450, 200, 910000000, true,  120, false},
             {31020, 280, 560000000, false,   0, false},
         }},
         kCorePs / 2, 1700, 101, 1, 2, 0, {2300, 1500, 600, 1500}, {true, false, true, false}},
        {"four links, cable delays 0.9 to 24.6 ns, drifting phases, clk_core from PLL_F",
         {{
             { 8800, 300, 380000000, true,  150, false},
             {  900, 220, 770000000, false,   0, false},
             {24610, 330, 520000000, true,  210, true},
             {14280, 180, 640000000, false, 330, true},
         }},
         6253, 4300, 303, 3, 0, 3000, {900, 2600, 1800, 400}, {false, true, true, false}},
    };
    for (const Plane& plane : planes)
        run_plane(plane, invalid);
    run_dead(invalid);

    std::printf("%ld passed, %ld failed\n", passed, failed);
    return failed ? 1 : 0;
}
